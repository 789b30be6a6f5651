Layout at R = 4: floorplan, outline and closure
===============================================

The RTL at four round units was laid out on the outline derived in the
floorplan document (engine core 6330 sites by 387 rows, top die 3128.64 um
by 1956.78 um). Every figure below is the flow's own (slow corner, the
placement's or the global route's estimate of the wires), not sign-off's,
and comes from a run of the engine's stages in build/layout on eight
threads. Every run, the final layouts among them, read the netlist of
fb6283b (138,979 cells, 2.757 mm2), except one placement and route with
GHASH's and the round units' regions (placed -0.076 ns, 33% of the die over
capacity at its global route), which read a netlist with a trial change to
the scheduler (138,605 cells) that the RTL no longer has.

Setup at placement
------------------

With the R = 7 scripts' only region, GHASH held under the north edge between
the columns, the worst placed paths ran from the sub-stream register
``ks_sub_q`` to ``ks_avail`` and to the store's write word, some 60 gates
deep:

.. code-block:: text

   -0.665 ks_sub_q[2]$_DFF_PN0_/Q -> ks_avail[1]$_DFF_PN0_/D
   -0.446 ks_sub_q[2]$_DFF_PN0_/Q -> u_store.head_word[22]$_DFF_P_/D

The logic is the RTL's, but the cells lay from the west column's strip
(x = 188 um) to the east one (x = 2245 um), 1.9 mm of wire. Labelling each
gate with the unit of the nearest register whose input cone holds it showed
why: the placer drew the four round units together into the south of the
middle and pushed the prep table, window, rotator and store into the
channels of both columns. Holding the window, store, scheduler and the ``ks_``
port registers in the middle below GHASH met setup at placement (+0.083 ns),
but it walled that block off from everything round it (next section).
Without any region the same paths come to -0.168 ns at placement, and the
clock tree's repair and skew close them (+0.341 ns after the tree, +0.131 ns
after the global route's repair, with the repairs' margin of 0.3 ns).

Congestion and router violations
--------------------------------

Each placement was judged at a global route of its own, with the route
stage's layer adjustments, before any routing:

.. list-table::
   :header-rows: 1

   * - placement regions
     - placed WNS (ns)
     - die over capacity, worst gcell
     - tracks over 115%
     - detailed route
   * - GHASH, round units (strips to the core edge), keystream block
     - +0.083
     - 54%, 1257% (after the tree)
     - 177,748
     - stopped before routing
   * - GHASH, round units (strips to the core edge)
     - -0.090
     - 29%, 176%
     - not read
     - not run
   * - GHASH, round units (column wide), routability-driven
     - -0.763
     - 31%, 212%
     - 39,673
     - not run
   * - GHASH, routability-driven
     - -0.168
     - 24%, 171%
     - 19,037
     - 93k, 252k, 203k violations in 3 iterations, stopped
   * - none, routability-driven
     - -0.168
     - 11%, 143%
     - 3,556
     - see below

The congestion gathered at the columns' inner mouths, next to each region's
edge, and over the banks' ends, where only Metal5 is left. Any region leaves
the cells outside it to pack at the walls that it draws, and the nets that
cross into it meet in the few rows between the region and the columns. The
floorplan therefore keeps its blockages at the banks and places without
regions. The detailed route of that placement fell from 39,544 violations
after its first iteration to 1,357 after its sixth.

Setup on routed wires
---------------------

The route stage ended at -0.490 ns (TNS -58.8 ns, 0 router violations) on
the maximum RC that sign-off reads at the slow corner; the routed repair had
taken it from -1.805 ns. The ECO stage's closing repair took it to
-0.419 ns, and gave up with "the wires are crowded". Each of the worst paths
ran through two or three nets of 0.1 to 0.42 pF behind single-size gates or a
bank's read register, each over 1 ns of slew, which the Liberty limit lets
pass:

.. code-block:: text

   u_store.g_bank[0].u_bank.rdata[56]$_DFFE_PP_/Q   0.419 pF  1.331 ns slew  1.259 ns
   remap109458/Y (sg13g2_nand2_2)                   0.253 pF  1.225 ns slew  0.993 ns
   _237973_/Y (sg13g2_a22oi_1)                      0.098 pF  1.287 ns slew  1.050 ns
   -0.419 slack, u_store.g_bank[0] read register to u_ring.stage_state[0][42]

The ECO stage now holds every net to 1.0 ns of slew (0.75 ns with its 25%
margin), which put 8,356 pins over the limit at its start. Its rounds then
came to -0.092 ns (TNS -3.9 ns) with no pin over a limit. Of the 91 ends
still short, 57 started at one register, ``ks_sub_q[3]``, and most of the
rest at ``ks_sub_q[1]``, ``u_ghash.multiply_use_y``,
``u_scheduler.wave_valid[3]`` and ``u_ring.entry_held``, each with slack to
spare at its own input. The ECO stage therefore first moves the clock pin of
every register that starts a miss, where its input keeps over 1 ns of slack,
to the net ahead of its leaf buffer, about 0.2 ns earlier, one register to a
net so that no clock net passes the fanout limit of 8. It moved 26, and the
stage ended at -0.078 ns (TNS -1.99 ns, 0 router violations, hold
+0.101 ns). The ends still short all start at ``ks_sub_q[1]``, which shares
its leaf with ``ks_sub_q[0]`` and ``ks_sub_q[2]`` and could not move:

.. code-block:: text

   -0.078 ks_sub_q[1]$_DFF_PN0_ -> u_store.head_word[17]$_DFF_P_
   -0.077 ks_sub_q[1]$_DFF_PN0_ -> ks_avail[2]$_DFF_PN0_
   -0.076 ks_sub_q[1]$_DFF_PN0_ -> u_store.head_word[16]$_DFF_P_

Extraction for the timer
------------------------

The engine's final figures at first read setup 1.33 ns better and hold
0.84 ns worse than the routed repair's own figures on the same layout. The
final stage and the engine's timing views extracted the wires but never
handed them to the timer, so both were timed with no wire at all, and the
top was built on those views. Both now extract for the timer. With the views
of the routed engine read so, the top placed at +0.469 ns, came to +0.420 ns
after its tree and to +0.467 ns routed (hold +0.200 ns, 0 router
violations), and its whole flow takes under two minutes.

Clock insertion
---------------

The insertion check was run on both levels' final netlists with the flow's
own extraction at the slow corner (the engine on the maximum RC), not on
sign-off's, which was not run. With the R = 7 scripts' three delay buffers
on the top's branch of the root, the top's leaves spread from 2.15 ns to
3.01 ns. With its skew held to 0.5 ns and one buffer left, the check read
2.944 ns at the top's latest register, and with none:

.. code-block:: text

   insertion top: 6737 tx_clk sinks, latest 2.844 ns at framer.u_egress.beat[5].value[47]$_DFF_P_/CLK (limit 2.85)
   insertion engine: 17194 tx_clk sinks, latest 2.608 ns at engine/u_store.g_bank[1].u_bank.rdata[30]$_DFFE_PP_/CLK (limit 2.85)
   insertion level ide_tx: 0.564 ns from tx_clk to the engine's clock pin
   insertion level ide_engine: 2.044 ns from its clock pin to engine/u_store.g_bank[1].u_bank.rdata[30]$_DFFE_PP_/CLK
   INSERTION PASS: func_on slow

With the 6 pF load of tests/cases/insertion_heavy_clock.tcl on the port's
net the same check fails (6.935 ns at the top, 6.668 ns in the engine).

Results
-------

.. list-table::
   :header-rows: 1

   * - class
     - before (run)
     - after (run)
   * - engine setup, placed
     - -0.665 ns, ks_sub_q[2] to ks_avail[1] (GHASH's region)
     - -0.168 ns (no regions)
   * - engine setup, routed on the maximum RC
     - -0.490 ns, TNS -58.8 ns (route stage)
     - -0.078 ns, TNS -1.99 ns, ks_sub_q[1] to u_store.head_word[17] (ECO stage)
   * - engine hold
     - +0.102 ns (route stage)
     - +0.101 ns (ECO stage)
   * - engine slew and load, at the ECO's 1.0 ns
     - 8,356 pins over (route stage)
     - 8 pins over, none over the Liberty limits (ECO stage)
   * - engine router violations
     - 203k after 3 iterations (GHASH's region, stopped)
     - 0 (route and ECO stages), antennas 0
   * - top setup, routed
     - +0.467 ns (engine views of 4_eco, three delay buffers)
     - +0.512 ns (no delay buffer, skew held to 0.5 ns)
   * - top hold, router violations, antennas
     - +0.200 ns, 0, 0
     - +0.200 ns, 0, 0
   * - tx_clk insertion, slow (flow extraction)
     - 2.944 ns at the top (one delay buffer)
     - 2.844 ns at the top, 2.608 ns in the engine

``python3 flow/check/flow_results.py`` passes every row but the engine's
setup (wns -0.078), so it prints FLOW RESULTS FAIL. ``make check`` passes
(engine 74.2%, band 73.1%, four engine chains of 4,295 flops and three top
chains of 77, 3,363 and 3,362), and fails the damaged floorplan of its case.

What limits it
--------------

The last misses run from the sub-stream registers through the window and the
store's arbitration, some 60 gates, to the store's write word and ks_avail.
They met at the global route (+0.131 ns with the repair's 0.3 ns margin) and
lose about 0.6 ns on routed wires at the maximum RC. The placer keeps the
ring together west of the middle, so units 1 and 2 stand some 1,000 um from
their banks in the east column, and GHASH sits in the north-east, partly over
the east column's top banks, while its ports are in the middle of the north
edge: the floorplan's data flow and the placement disagree there, and no
region that was tried routed.

Second layout: the window start's match registered
--------------------------------------------------

The misses above, and the flat timing check's -0.207 ns on the same path
(runs/signoff_whole.rst, ninth round), all began at ``ks_sub_q`` and ran
through the prep table's 96-bit IV compare into the store's grants. The RTL
change of f224ad9 computes that compare a cycle ahead, from the engine's input
ports against the entry as it will stand in the start's cycle, and takes the
match from a register; an assertion in the prep table holds the registered
match equal to the direct compare in every cycle (it fails on a copy that
leaves out the ready bit due in the same cycle: engine bench, windows run).
Both levels' route stages now also bound the length of the clock trunk nets
(the router's hook, 1.6 times each net's half perimeter plus 50 um), and the
engine's ECO stage gives an input port its own buffer again where the
placement's repair had moved loads onto the port's net: on the first layout
of this netlist sign-off's electrical check found ``ks_iv[74]`` meeting
logic unbuffered. The stage buffered two ports (``ks_iv[74]``,
``ks_iv[86]``).

Figures of ``make THREADS=12 layout`` on a clean build/ at 3f2c936
(each row the flow's own figure, slow corner; the engine's routed rows on the
maximum RC):

.. list-table::
   :header-rows: 1

   * - figure
     - layouts of 9d73413
     - this layout
   * - engine synthesis: cells, worst estimate, TNS
     - 138,979, -1.269 ns, -82.76 ns
     - 138,489, -1.078 ns, -19.39 ns
   * - engine setup: placed, after the tree
     - -0.168, +0.341 ns
     - +0.471, +0.915 ns
   * - engine setup: route stage, ECO stage, final
     - -0.490, -0.078 ns, -0.078 ns
     - +0.474, +0.715, +0.747 ns
   * - engine hold (ECO stage, final)
     - +0.101 ns
     - +0.101, +0.074 ns
   * - engine router violations
     - 0
     - 0
   * - top setup: placed, after the tree, routed
     - +0.457, +0.420, +0.512 ns
     - +0.467, +0.523, +0.587 ns
   * - top hold, router violations
     - +0.200 ns, 0
     - +0.201 ns, 0

The ks_sub_q paths left the synthesis estimate's worst ten, and
``python3 flow/check/flow_results.py`` passes every row (FLOW RESULTS PASS).
The whole flow of both levels, synthesis to the top's GDS, took 35 minutes at
twelve threads.

The tree builder's estimate of the engine's latency rose from 1.614 to
1.695 ns on 9d73413 to 1.715 to 1.830 ns on this netlist. The trunk bound did
not shorten the routed tree: at the route stage the latest leaf buffer's
output came at 2.37 ns (2.16 ns on 9d73413's layout, read by the same script
on the maximum RC, but with the earlier netlist and no bound, so the two
differ in more than the bound), and 8 trunk nets still ran over twice their
half perimeter, the bound not held (``clknet_8_153``: 2,062 um against its
bound of 548 um for 311 um). Those nets join sinks on both sides of a pair
of banks: the tree's clusters straddle the bank pairs of the columns (x = 156
to 941 um and 2,107 to 2,892 um, pairs at y = 301 to 440, 670 to 808 and
1,038 to 1,177 um), and the banks leave a crossing wire Metal5 alone, so the
vertical crossings go round banks 784 um long. A trial that moved 13 of the
far side's leaf buffers onto trunk nets of the same depth on their own side
made the latest leaf later (2.39 ns) and was not kept. Trunk buffers of each
region between bank pairs, or a tree built per band, were not tried.

Insertion on the layouts of 3f2c936
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels of this layout pass the whole sign-off and every own check but the insertion check
(runs/signoff_whole.rst, tenth round), which reads 3.186 ns at the top's latest register and
3.022 ns at the engine's, over the requirement's 3.0 ns. The clock path to the engine's latest
register, ``u_rotator.live_queue[6][125]``, on sign-off's parasitics at the slow corner, as the
capture path of a setup check prints it (early delays; the insertion check's late arrival at the
same pin is 3.022 ns):

.. code-block:: text

   tx_clk (in)                              0.046
   engine_clock_gate.icg/GCLK                0.283   sg13g2_slgcp_1
   clkbuf_0__00442_/X                        0.435   sg13g2_buf_16, top
   engine/clkbuf_0_tx_clk/X                  0.693   root of the engine's tree
   ... six trunk levels ...                  1.903
   engine/clkbuf_8_153__f_tx_clk/X           2.138   sg13g2_buf_8, 0.385 pF, 0.275 ns slew
   engine/clkbuf_leaf_1128_tx_clk/X          2.683   sg13g2_buf_4, 0.545 ns
   u_rotator.live_queue[6][125]/CLK          2.685

``clknet_8_153`` is the trunk net that the router took round a bank pair (2,062 um for 311 um
of half perimeter). The top's tree is balanced to the engine view's longest clock path, so its
registers sit at a mean of 3.094 ns, later than the engine's own mean of 2.618 ns.

A fourth attempt sized up the engine's clock buffers on the routed layout: in the ECO stage,
each clock buffer whose output slew on the routed wires passed 0.15 ns took the next size (30
buffers, ``clkbuf_8_153__f_tx_clk`` among them at 0.299 ns), with only those moved in
legalization and their nets routed again. The flow's figures held (ECO stage +0.711 ns, hold
+0.101 ns, 0 router violations; top routed +0.549 ns, its tree's estimate 2.750 ns at the
latest register against 2.883 ns). Sign-off's timing on that layout (``--only
lock,design,parasitics,corners,slack,electrical,clocks``, in a folder of its own) and the
insertion check on it read:

.. code-block:: text

   insertion top: latest 3.079 ns at registers.fixed[3][28] (mean 2.994 ns)
   insertion engine: latest 3.027 ns at engine/u_ghash.multiply_high (0.556 + 2.471 ns)
   slack: hold -0.019 ns at the fast corner, u_store.head_word[60] to bank 3's A_DIN[60]

The engine's tail moved to another branch instead of coming down, and hold into a bank failed,
so the change was not kept; the layouts of 3f2c936 stand.

Top tree aimed at the engine's mean (397ddaf)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's tree had nine single-load buffers between its root and its first branch, the delay
by which the tree builder balanced the top's registers to the engine view's longest clock path.
On the whole runs of 3f2c936 the top's registers sat at a mean of 3.094 ns, 0.49 ns after the
engine's port registers (mean 2.604 ns), which are what the interface paths between the levels
meet. The top's clock tree stage now takes out as many of those buffers, from the root down, as
remove up to 0.45 ns at the stage's estimate: three on this layout (0.360 ns), leaving six and
the branching buffer. Only the top was laid out again (``make THREADS=9
build/layout/ide_tx/5_final.gds``, on the engine's views of 3f2c936):

.. code-block:: text

   top tree: root chain of 10 buffers, 3 taken out
   top tree: 0.360 ns taken out of the root chain
   flow: after the tree +0.539 ns, routed +0.618 ns, hold +0.200 ns, 0 router violations
   insertion top: latest 2.833 ns at egress.payload_queue.rdata[37] (mean 2.740 ns)
   insertion engine: latest 3.028 ns at engine/u_rotator.live_queue[6][125]
                     (0.560 ns to the engine's pin, 2.468 ns inside)

The top now meets both the requirement's 3.0 ns and the 2.85 ns target. The engine's latest
register stays over 3.0 ns by 28 ps: its tail is inside the engine (the path above), which this
change does not touch.

Not checked
-----------

Sign-off timing and electrical checks, IR drop, and the insertion check on
sign-off's extraction were not run on these layouts. The insertion check ran
in func_on at the slow corner only, since the SDC sets no clock-path slew
limit. The early sign-off (``make early``) passed its four checks (lock,
exceptions, constrained, sdc) on both placed layouts and judges nothing else.

Layouts after the RTL faults (eleventh round)
---------------------------------------------

Both levels were laid out again on the RTL of 3c0a748, which mends six RTL faults
(runs/rtl_faults.rst), with the flow of 7c2ab5e (``make THREADS=8 layout``, about an hour for
both levels). The engine's closing repair left five scan_en tree nets over the Metal3 antenna
ratio (201.7 to 222.4 against 200), which the flow's own check reported and sign-off's antenna
check failed on the first whole run. The engine's final stage now repairs antennas on the routed
wires with a margin of 10% (126 nets bridged, 4 diodes, 0 router violations after) and writes
the engine's views, and the top was laid out again on them.

.. code-block:: text

   engine: placed +0.506, after the tree +0.623, routed +0.431, ECO +0.703 ns (maximum RC),
           final +0.796 ns, hold +0.100 / +0.065 ns, 0 router violations
   top:    placed +0.395, after the tree +0.513, routed +0.645 ns, hold +0.201 ns,
           root chain of 9 buffers, 4 taken out (0.430 ns)
   flow_results.py: FLOW RESULTS PASS

The engine's tree came out 8 levels deep at this placement (estimate 1.614 to 1.711 ns), where
the RTL of the stale-H mend alone, laid out on the way, gave a tree of 7 levels (1.451 to 1.530
ns, and a latest register at 2.044 ns from the engine's port on sign-off's extraction) and the
layout of 3f2c936 one of 8 to 9 (1.715 to 1.830 ns). The tree builder's own settings
(``-sink_clustering_size`` 5, 6 and 8, ``-distance_between_buffers`` 600 to 1,600 um) tried on
3f2c936's placement all kept 8 or more levels (1.56 to 1.83 ns).

Insertion and the closing repair's later clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The insertion check on the whole runs reads:

.. code-block:: text

   insertion top: latest 2.663 ns at egress.header_write[0]
   insertion engine: latest 3.137 ns at engine/u_ghash.y_value[113]
   insertion level ide_tx: 0.565 ns from tx_clk to the engine's clock pin
   insertion level ide_engine: 2.573 ns from its clock pin to engine/u_ghash.y_value[113]

The engine's latest registers are not at the tree's leaves. The closing repair of the ECO
stage ran with its option of rounds for any gain and a setup margin of 0.7 ns, and where setup fell short of
that margin (+0.641 ns) it moves the clocks of late registers later: 126 single-load buffers
below the tree's leaves, two of them (0.26 ns) ahead of ``y_value[113]``, as sign-off's
extraction shows on the engine alone:

.. code-block:: text

   clkbuf_8_2__f_tx_clk/X   (sg13g2_buf_4)   2.192
   clkbuf_leaf_16_tx_clk/X  (sg13g2_buf_4)   2.407
   clkbuf_own140307/X       (sg13g2_buf_4)   2.560
   clkbuf_own140599/X       (sg13g2_buf_2)   2.668   u_ghash.y_value[113]/CLK

Without those buffers the engine's latest register on the same extraction would be 2.425 ns
from its port. The same holds on 3f2c936's layout, whose latest register on the flow's
extraction (``u_store.g_bank[3].u_bank.rdata[42]``, 2.420 ns) also sat behind two such buffers.
A trial (``flow/ide_engine/trial_later_clocks.tcl``, outside the make flow) took all 126 back
on the engine's ECO database and repaired on the routed wires without rounds for any gain:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - on the maximum RC, flow's extraction
     - signed-off layout
     - trial
   * - latest register's clock
     - 2.434 ns
     - 2.207 ns
   * - setup, hold
     - +0.703, +0.100 ns
     - +0.498, +0.103 ns

That would put the engine's latest register near 2.91 ns at sign-off, under 3.0 ns but over the
2.85 ns target, but three leaf nets took 9 loads against the kit's fanout limit of 8, and
neither sign-off nor the top was run on it, so it was not taken into the layout of this round.

A trial at the top removed the buffer that the tree builder puts between the engine's clock
gate and the engine's clock pin. The pin carries 0.114 pF in the engine's view (its wire of
about 600 um of Metal4 to the engine's root buffer), which the gate's sg13g2_slgcp_1 then drove
alone, and the pin came 0.306 ns later at the clock tree stage's estimate, so it was dropped.

The closing repair without later clocks (twelfth round)
--------------------------------------------------------

The engine's closing repair is no longer given the router's rounds for any gain (d952d85),
which at the end of a narrow miss had moved late registers' clocks through single-load buffers
below the leaves. The route stage of the new flow reproduced the eleventh round's routed engine
exactly (routed +0.431 ns, hold +0.101 ns, same repair rounds), so the trials below ran on
copies of that database, outside the flow (``laypnr`` sessions at 4 to 7 threads).

Reading the tree as sign-off does
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off extracts every cut layer at the technology LEF's resistance (20 ohms for Via1 to Via4,
22 for Cont), where the kit's flow values give a tenth of it. Read with the LEF's values on the
maximum RC, the engine of 7c2ab5e put ``u_ghash.y_value[113]`` at 2.650 ns from its port, where
sign-off's own extraction reads 2.573 ns from the pin plus 0.067 ns of port driver (2.640 ns);
the flow's own values read 2.434 ns. The trials were judged on that reading.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - trial on the routed engine (latest register from the engine's port)
     - before
     - after
     - setup (flow)
   * - closing repair without the rounds for any gain (ECO log)
     - 2.394 ns
     - 2.418 ns at sign-off's extraction; 0 buffers below the leaves
     - +0.481 ns
   * - the router's own evening of the routed tree, skew bound 0.25 ns
     - 2.202 ns (flow values)
     - 0 cells changed
     - +0.431 ns
   * - tree buffers on the way to registers later than 2.10 ns (flow values), slew over 0.15 ns, one size up
     - 2.202 ns
     - 2.099 ns (4 buffers), before routing
     - +0.368 ns
   * - every tree buffer on the way to registers later than 2.25 ns (LEF vias), one size up
     - 2.394 ns
     - 2.223 ns (23 buffers), before routing
     - +0.050 ns
   * - the same, with the opened trunk nets routed first within 1.6 times their half perimeter
     - 2.394 ns
     - 2.396 ns after routing
     - -0.115 ns (LEF vias)

The sizing of 23 buffers went through the ECO and final stages of b95ce88. Sign-off's
extraction then read the engine's latest register at 2.565 ns from its port (2.670 ns on
7c2ab5e): the sized buffers' trunk nets had been routed again among the other nets with up to
twice the vias (``clknet_4_0_0_tx_clk`` 67 against 26, ``clknet_6_0_0_tx_clk`` 80 against 41),
and the wire from ``clkbuf_4_0_0`` to ``clkbuf_5_0_0`` alone took 0.226 ns, with 0.44 ns of
slew at its end. That engine's whole run failed hold at the fast corner (-0.127 ns,
``gh_tag[73]`` to the scan input of ``gh_tag[74]``, 7 ends) and tx_clk port skew (0.503 ns at
``gh_tag[74]``), and the sizing was dropped (3b06cbf).

The latest registers (``gh_tag``, ``u_ghash.y_value``, ``u_ghash.c_left``) sit at the end of one
branch, three of whose trunk nets run 830 to 1,850 um with 26 to 41 vias on Metal4 and Metal5
(routed engine of the route stage); their wire delay, not the buffers' drive, sets the branch's arrival, so sizing the buffers gains
nothing once those nets are routed again.

Hold as sign-off reads the fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since the flow's repairs read both corners on the maximum RC with the kit's via values, the
engine's final stage now repairs hold once more on the minimum RC with the LEF's via values
(3b06cbf): hold read so was 0.020 ns before and 0.067 ns after one round.

.. code-block:: text

   engine: placed +0.506, after the tree +0.623, routed +0.431, ECO +0.481 ns (maximum RC),
           final +0.609 ns, hold +0.085 ns, 0 router violations, 0 buffers below the leaves
   top:    placed +0.481, after the tree +0.343, routed +0.500 ns, hold +0.201 ns,
           root chain of 8 buffers, 3 taken out (0.388 ns)
   flow_results.py: FLOW RESULTS PASS

The clock tree on Metal4 and Metal5 (thirteenth round)
------------------------------------------------------

The engine's tree is now built for Metal4 and Metal5 and its nets above the leaves are routed
there at twice the width and spacing (a461988). Two trials ran side by side on the placed
engine of 3b06cbf, each through the whole flow of both levels (``make THREADS=7 layout`` in two
separate checkouts and build folders, 7 cores each); the second is the layout of this round.
Arrivals are read on the maximum RC with the technology LEF's via resistance (the reading that
matched sign-off within about 10 ps in the twelfth round), from the engine's port, at the
slow corner, over all 17,215 clock pins of tx_clk.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - engine, route stage
     - latest
     - mean
     - 99th percentile
     - setup (flow)
   * - layout of 3b06cbf (8 levels, trunks on Metal2 to Metal5)
     - 2.394 ns
     - 1.994 ns
     - 2.214 ns
     - +0.431 ns
   * - trial 1: same tree, trunks on Metal4 and Metal5 at twice the width and spacing
     - 2.257 ns
     - 1.967 ns
     - 2.099 ns
     - +0.436 ns
   * - trial 2: as trial 1, and the tree built for those layers (7 levels)
     - 1.989 ns
     - 1.808 ns
     - 1.913 ns
     - -0.086 ns

Trial 1's latest registers (``u_ghash.c_left``, ``block_data``) sit behind one trunk net,
``clknet_8_17__f_tx_clk``, that ran 1,469 um for pins about 360 um apart: its driver sits above
the stacked banks 12 and 8 and one of its leaf buffers below them, and the banks block Metal1
to Metal4, so a net kept to Metal4 and Metal5 goes round the banks' end. Given the layers
before it was built, the tree builder came out one level shallower on the same placement
(estimate 1.397 to 1.485 ns against 1.614 to 1.711 ns, 2,603 buffers against 2,624). Telling
it the wire values alone (the clock wire value of the kit's Metal4), or a non-default rule on
half or all of its levels, left the tree as it was.

Trial 2's route stage missed setup by 0.086 ns (``u_ghash.multiply_use_y`` to
``u_ghash.partial[108]``, behind one XNOR gate with 1.56 ns of slew on a long wire); the ECO
stage's repair on the routed wires closed it:

.. code-block:: text

   engine: placed +0.506, after the tree +0.686, routed -0.086, ECO +0.568 ns (maximum RC),
           final +0.687 ns, hold +0.081 ns, 0 router violations
   top:    placed +0.443, after the tree +0.554, routed +0.704 ns, hold +0.201 ns,
           root chain of 6 buffers, 3 taken out (0.329 ns)
   flow_results.py: FLOW RESULTS PASS
   engine's final layout: latest register 1.994 ns from the port (gh_tag, u_ghash.y_value
           and partial), mean 1.809 ns, earliest 1.574 ns
   make equivalence: EQUIVALENT at both levels, the damaged netlist refused

Trial 1 went through its ECO (+0.697 ns) and final (+0.817 ns) stages and the top (+0.561 ns)
too, but it was not signed off, since trial 2's tree is 0.26 ns earlier at its latest register.

The first whole run of trial 2's engine (a461988) failed only its slew check: two loads of the
scan enable tree (``tree_scan_en_0_0/A`` and ``tree_scan_en_0_1/A``) at 3.79 ns against 2.507
ns, behind a net of 4,373 um that runs round the western banks; the tree is kept from the
repairs and the port is held by case analysis in func_on. The final stage now gives those two
loads a buffer of their own at the banks' east end (4cbdf8c): read on the maximum RC with the
LEF's vias, every pin of that tree is then at 1.40 ns or less. Only the final stage and the
top were laid out again:

.. code-block:: text

   engine: final +0.687 ns, hold +0.079 ns, 0 router violations
   top:    placed +0.400, after the tree +0.411, routed +0.434 ns, hold +0.201 ns,
           root chain of 5 buffers, 3 taken out (0.385 ns)
   flow_results.py: FLOW RESULTS PASS

Both levels then passed sign-off and the insertion check (runs/signoff_whole.rst, thirteenth
round: engine 2.459 ns at a bank's clock pin, top 2.201 ns). Flat timing across both levels
failed at the slow corner in func_on by 0.111 ns on a GHASH path inside the engine, whose
launching register ``u_ghash.y_value[98]`` is on the tree's latest branch (2.444 ns) and whose
capturing register ``u_ghash.partial[105]`` on an early one (2.080 ns). The engine's own
sign-off reads that path with +0.179 ns, and the flow's repairs, which read setup with the
kit's via values, with +0.687 ns. A setup repair of the routed engine read as sign-off reads
the slow corner (maximum RC and the LEF's vias) was not run on these layouts.
