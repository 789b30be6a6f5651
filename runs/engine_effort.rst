Engine closure: repair effort and synthesis effort
==================================================

The whole sign-off of the engine of 1c4b441 missed setup by 0.592 ns. The
router's report of failing paths on the same layout (slow corner, read on
the maximum RC) split each failing register's worst path into logic,
buffers, wire and skew, and gave the delay that the best repeated wire would
take over the same distance:

.. list-table::
   :header-rows: 1

   * - paths (start to end)
     - ends
     - worst (ns)
     - logic (ns)
     - buffers (ns)
     - wire (ns)
     - best wire (ns)
   * - request sub-stream register to the store's write word
     - 64
     - -0.434
     - 4.38
     - 1.92
     - 0.94
     - 0.36
   * - request sub-stream register to bank addresses and enables
     - 90
     - -0.359
     - 3.80
     - 2.58
     - 1.16
     - 0.30
   * - round unit to round unit
     - 54
     - -0.362
     - 3.50
     - 1.91
     - 1.71
     - 0.12
   * - store's write word to the banks' data pins
     - 5
     - -0.342
     - 0
     - 7.41
     - 0.52
     - 0.50
   * - round units to the rotator's line registers
     - 22
     - -0.354
     - 1.69
     - 3.84
     - 1.36
     - 0.20

Figures are means over the ends of each group. The buffers on these paths
took several times what repeated wire needs. On the write word's nets to
the banks, three hold delay cells sat on the shared stem and single-size
inverters drove up to 0.3 pF with slews of 0.7 to 1.2 ns: the repairs before
routing ran at the router's normal effort, which prices 1% of period at
1.2% of area.

Trials
------

Each trial ran the engine's floorplan, placement and clock tree stages of
e7fd47e (or of dcfbbd8 where the effort is normal) on a scratch copy, six
threads for placement, three or four for the tree, and then the route
stage's global route with its repairs, at high effort, up to detailed
routing. Figures are the flow's own (slow corner, estimated wires), not
sign-off's. Crowded gcells are the entries of the global route's
congestion report.

.. list-table::
   :header-rows: 1

   * - synthesis effort
     - repair effort (placement, tree)
     - placed WNS / TNS (ns)
     - after the tree
     - global route
     - crowded gcells
   * - medium (1c4b441)
     - normal
     - -0.368 / -16.1
     - -0.467 / -24.9
     - not judged so
     - 3,868 (its own route stage, normal effort)
   * - medium
     - high, 20% of area for 1% of period
     - -0.207 / -3.5
     - +0.340 / 0
     - +0.21 / 0
     - 2,888
   * - high
     - normal
     - +0.399 / 0
     - +0.331 / 0
     - 0.00 / 0 (route repairs at normal effort); +0.03 / 0
     - 7,577; 7,600
   * - high
     - high
     - +0.252 / 0
     - +0.514 / 0
     - routed in full: 31 violations left after 68 minutes
     - 7,650
   * - high, routability-driven placement
     - high
     - +0.126 / 0
     - +0.346 / 0
     - -0.26 / -1.9
     - 6,158
   * - high
     - high placement, normal tree
     - +0.252 / 0
     - +0.332 / 0
     - -0.66 / -3.6
     - 7,887
   * - high, routability-driven placement
     - high placement, normal tree
     - +0.126 / 0
     - +0.170 / 0
     - +0.04 / 0
     - 6,078
   * - high, aimed at speed
     - high
     - -0.135 / -4.6
     - not run
     -
     -
   * - maximum
     - high
     - +0.061 / 0
     - not run
     -
     -

Synthesis's own estimate of each build (wires, tree and port buffers
estimated):

.. list-table::
   :header-rows: 1

   * - effort
     - cells
     - area (um2)
     - clock of 8.0 ns
     - CPU time
   * - medium
     - 157,716
     - 2,935,029
     - missed by 0.35 ns
     - 49 s
   * - high
     - 154,534
     - 2,930,398
     - missed by 0.11 ns
     - 177 s
   * - high, aimed at speed
     - 159,548
     - 3,008,404
     - met, period 7.11 ns
     - 375 s
   * - maximum
     - 152,778
     - 2,919,504
     - met by 0.002 ns
     - 549 s

Read from these trials:

- The high-effort netlist placed best but crowded the global route twice as
  much as medium's, whatever the repair effort, and routability-driven
  placement took off only a fifth of that. Routed in full (high netlist,
  high repair effort), detailed routing ran 68 minutes and stopped with 31
  violations, where 1c4b441's closed in 23. Synthesis therefore stays at
  medium effort.
- On medium's netlist the high repair effort took placed setup from -0.368
  to -0.207 ns and the global route's estimate to +0.21 ns, with fewer
  crowded gcells than 1c4b441. The engine's placement, tree and route
  stages now repair at high effort (detailed routing keeps the normal
  effort).
- The clock tree came out shorter on the new placement: 1.34 to 1.63 ns
  of latency by the tree builder's estimate, against 1.71 to 1.80 ns on
  1c4b441's. On the high netlist's placement, the tree builder's options
  moved its estimate little: buffers of sizes 8 and 16 alone 1.50 to
  1.60 ns against 1.55 to 1.64 ns, a slew aim of 0.3 ns 1.14 to 1.76 ns
  (skew 0.62 ns), a buffer distance of 400 um 2.17 to 2.26 ns, and a
  non-default rule on half the levels no change before routing.

Full flow
---------

The engine's flow of e7fd47e ran whole from a clean checkout (six threads,
medium synthesis, repairs at high effort), against 1c4b441's. Figures are
the flow's own; the routed and ECO stages read the maximum RC.

.. list-table::
   :header-rows: 1

   * - stage
     - 1c4b441: WNS / TNS (ns), hold
     - e7fd47e: WNS / TNS (ns), hold
   * - placement
     - -0.368 / -16.1, -0.499
     - -0.207 / -3.5, -0.612
   * - clock tree
     - -0.467 / -24.9, +0.100
     - +0.340 / 0, +0.100
   * - route (detailed route and routed repairs)
     - -0.477 / -83.1, +0.101
     - +0.418 / 0, +0.102
   * - ECO
     - -0.453 / -74.2, +0.100
     - +0.593 / 0, +0.102

Detailed routing closed with no violation in 18 minutes; the global route
crowded 3,538 gcells. The tree builder estimated 1.34 to 1.63 ns of latency
(2,665 buffers) against 1.71 to 1.80 ns (2,679). The whole engine flow,
synthesis to views, took 44 minutes, of which the ECO stage took 18 (4 on
1c4b441), since its repairs now reach further towards their 0.7 ns margin.
The final netlists of both levels were proven equal to their RTL.

The whole sign-off of e7fd47e passed at both levels: engine setup +0.421 ns
and hold +0.101 ns, top setup +0.855 ns (runs/signoff_whole.rst, sixth
round). Flat timing across both levels passed in every mode (setup
+0.310 ns, hold +0.071 ns). The engine's latest clock arrival stayed at
3.083 ns against 3.0 ns: its tree came out shorter, but the ECO stage's
closing repair delayed the clocks of 70 late registers by a buffer each.

Clock arrival
-------------

The own check counts tx_clk from the top's port to every register and SRAM
of both levels. On e7fd47e the engine's latest register took 3.083 ns
(limit 3.0 ns): 0.57 ns in the top up to the engine's pin, 2.51 ns inside
the engine. Three changes were tried, each on e7fd47e's routed engine or
top, and timed with OpenSTA on the sign-off command's parasitics of that
layout (slow corner, latest arrival at any register or SRAM clock pin),
unless named otherwise:

.. list-table::
   :header-rows: 1

   * - change
     - engine's latest register, from its pin
     - what else moved
   * - none (e7fd47e)
     - 2.511 ns
     -
   * - ECO stage: clock nets and tree buffers held through the closing
       repair, which had put 70 buffers ahead of single late registers
     - 2.495 ns
     - ECO setup +0.544 ns in the flow; the sign-off run was stopped after
       its slack check passed
   * - the same, and the 65 clock nets whose pins span over 400 um routed
       again on a rule of twice the width and spacing
     - 3.254 ns (the flow's own extraction read 2.216 ns against 2.268 ns)
     - sign-off's hold failed at every corner, -0.308 ns at the fast one
       on 219 endpoints; dropped
   * - top: the engine's clock gate fed from the port's net, ahead of the
       root buffer that it shared with the top's branch, and one delay
       buffer less on that branch
     - engine unchanged
     - the engine's pin 0.455 ns after the port against 0.569 ns, the top's
       latest register 2.071 ns against 2.169 ns (the flow's extraction)

The wide rule's wires came out of sign-off's extraction far slower than out
of the flow's, and the skew between the tree's branches broke hold; the
rule is not used. The top's change keeps the engine's layout of e7fd47e,
whose whole sign-off stands.

With the top's change, the own check on the seventh round's data
(runs/signoff_whole.rst) read the engine's latest register at 2.979 ns and
the top's at 2.286 ns, both within 3.0 ns.
