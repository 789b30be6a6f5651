Whole sign-off of both levels
=============================

Three whole runs of the sign-off command were made on clean checkouts, each
after the flow of that checkout had routed and streamed both levels. The
first ran on the top alone, at commit f5c43ba, with the kit's extra DRC rules.
The second and third ran on the engine and then the top of one checkout
(engine at bd3054c, top at bdc51e5; the engine's inputs did not change
between the two), with the extra rules left out.

First run of the top (f5c43ba)
------------------------------

.. code-block:: text

   PASS  design, placement, grid, antenna, parasitics, electrical, corners,
         slack (66 of 66), equiv, clocks, exceptions, constrained, macros, sdc,
         power, routing, ir, rtl
   FAIL  structure    drivers: scan_out[0], scan_out[1], scan_out[2]
   FAIL  crossings    pwr_iso_en to framer.cut_mask[0] ... logic between stage 1
                      and framer.u_slots.count_valid[0]
   FAIL  drc          rule/NW.b1: 1 at (1968.98, 1849.59);
                      rule/metal1_pin_Offgrid: 15360
   ERROR lvs          inside/ide_engine: nothing shows that this macro is clean
   FAIL  levels       ide_engine: no run of its own has judged this GDS
   OPEN  size, bench, coverage, mutants, gatesim, goals

The run took 134 minutes, 134 of them in DRC, whose extra rules ran clean.

* The scan outputs kept a second driver at both levels. Synthesis drives each
  tied scan output through a buffer, and the stitching took only a tie off
  the port's net. The buffer kept driving a net under the port's name, which
  the written netlist joins to the port. The stitching now removes the old
  buffers and ties with their nets. The three ring registers that the
  engine's first whole run found different after layout read that net, and
  its equiv and rtl checks pass since.
* In test mode the clamp enable was the ``pwr_iso_en`` pin itself, so the pin
  reached the framer's cut registers through the clamps without a
  synchronizer. Test mode now holds the clamps open, and ``pwr_iso_en`` enters
  only through its synchronizer.
* NW.b1 marked a row that ended 2 um below the header queue's corner: the
  PWell between the cells' NWell and the SRAM's was under 1.8 um. Rows now
  stop 4 um short of the queues.
* All 15360 offgrid markers lie in ``RM_IHPSG13_1P_BLDRV``, a cell of the kit's
  64x64 SRAM inside the engine's GDS, which the engine's own run takes as a
  black box. With the engine's run present the top takes the engine as a
  black box as well (third run), and the markers no longer show.
* lvs and levels need the engine's own run in the same checkout, which the
  third run has.

Engine (bd3054c)
----------------

.. code-block:: text

   PASS  design, size, placement, grid, antenna, structure, macros, crossings,
         equiv, parasitics, electrical, slack (42 of 42), corners, power,
         exceptions, constrained, clocks, sdc, routing, drc, lvs, ir
   FAIL  bench        two pending rows (one_stream, headers3) no longer fail
   FAIL  rtl          7 of 8: the pending row for the ring registers no longer
                      fails
   OPEN  coverage, mutants, gatesim   the latency run fails on 4 windows

The run took 33 minutes. Its only failures were pending rows that the RTL of
bd3054c had already closed; they were removed.

Top (bdc51e5)
-------------

.. code-block:: text

   PASS  design, placement, structure, antenna, grid, crossings, parasitics,
         electrical, equiv, corners, slack (66 of 66), macros, clocks,
         constrained, exceptions, sdc, power, routing, ir, rtl, lvs, drc
   FAIL  levels       build/signoff/ide_engine/report.json says FAIL
   OPEN  size         33,756 logic cells against 25,500
   OPEN  bench, coverage, mutants, gatesim, goals   the latency run

The run took 15 minutes. levels fails only because the engine's run failed
on the stale pending rows above.

.. list-table:: Figures of the second and third runs
   :header-rows: 1

   * - figure
     - ide_engine
     - ide_tx
   * - setup slack, slow corner (every mode)
     - +0.085 ns
     - +0.977 ns
   * - hold slack, fast corner (slow corner)
     - +0.085 ns (+0.345 ns)
     - +0.110 ns (+0.330 ns)
   * - tx_clk arrival at the level's own registers, slow corner
     - 1.712 ns
     - 1.804 ns
   * - clock skew
     - 0.290 ns
     - 0.104 ns
   * - power at the workload (typical corner)
     - 196.7 mW
     - 250.9 mW with the engine's
   * - static IR drop (limit 0.8% per level)
     - VDD_SW 0.16%
     - VDD 0.26%, VDD_SW 0.34%, VSS 0.50%
   * - logic cells (buffers and ties aside)
     - 144,403
     - 33,756
   * - die
     - 4.76 mm2
     - 6.71 mm2

VDD_SW drops 0.34% at the top and 0.16% inside the engine, 0.50% in all at
the workload's power and 0.63% at 1.25 times, against the requirement's 2%.
VDD drops 0.26% (0.33% at 1.25 times). Both levels pass their shares.

Not checked here: density, and the kit's extra rules in the second and third
runs.

Own checks on the data of the second and third runs
---------------------------------------------------

``make own-checks`` and ``make check-cases`` ran on the sign-off data of the
same checkout. Every case failed as it must.

.. code-block:: text

   INSERTION PASS  top 1.968 ns, engine 2.620 ns (limit 3.0, slow corner)
   CURRENT PASS    worst 41.8% of the DC limit at 1.25 times (top VDD, Metal1)
   SCAN PASS       7 chains, 256 bits through each, power-good low
   RESET X PASS    RTL and synthesized netlists
   DOMAIN OFF PASS 4 bypass TLPs with the engine off; 20 DW after reload
   UPF PASS        184 clamps on VDD, one enable
   FLAT FAIL       func_on slow setup -0.079 ns; func_on fast hold -0.078 ns
   TOPMETAL FAIL   the top's GDS has 10 top cells

* Setup: the store's head_low selects the queue word that goes to the data
  inputs of all fifteen banks, and the wire to the far column took 4.8 ns. The
  engine's own run passed it with 0.085 ns, flat timing missed it by 0.079 ns.
  The write word now comes from a register of its own (3977df7).
* Hold at the ports: the SDC refers port budgets to the mean clock arrival of
  the level's registers, which linked flat takes in the engine's later
  registers and so moves every port's reference. Ports are each level's
  sign-off's to judge, and the flat check now times paths between registers
  and macros only.
* Hold into the engine: four paths from the register file into the engine's
  key register missed by up to 0.021 ns flat, where the engine's views gave
  the top about 0.1 ns. The top's hold repair now keeps 0.2 ns.
* One unread clamp output (eng_idle) has no load and so no parasitics; it no
  longer counts as an unannotated driver.
* The stream pruned only the first level of unused library cells; it now
  prunes them with their children and fails if more than one top cell is left.

Second round on 928c1b7
-----------------------

The store's write word register and the flat check's new scope were in;
both levels ran whole again, then the own checks.

.. code-block:: text

   ide_engine  FAIL  slack   setup -0.041 ns, u_ghash.y_value[23] to gh_tag[15]
               FAIL  drc     rule/NW.b1: 4, at bank corners (y 1048.19 um)
               OPEN  bench, coverage, mutants, gatesim (latency run)
   ide_tx      FAIL  electrical  port_buffers: tl_data[44]
               FAIL  drc, lvs, levels  the engine's run failed
   own checks  FLAT  hold passes in every mode; setup -0.274 ns (func_on,
                     slow) in GHASH's digit step
               INSERTION PASS  top 1.920 ns, engine 2.617 ns
               CURRENT PASS, SCAN PASS, RESET X PASS, DOMAIN OFF PASS, UPF PASS

* The tag path ended in a xor of the mask behind the multiplier's last level.
  The mask is a register, so it now enters the multiplier's accumulate input
  on the last step (b9e264a).
* The NW.b1 markers were all at bank corners. Cutting every row 4 um short of
  the banks moved the placement enough to put a path to a far bank's address
  at -0.48 ns placed, so the rows keep 2 um and a 4 um square round each
  corner is kept free.
* Repair had put a gate on a port's own net beside its buffer. Keeping the
  nets between the ports and their buffers from repair then stopped the
  antenna diodes at the engine's edge from joining test_mode (ODB-0373), so
  that change was taken back and the finding stays open.
* Flat timing reads the digit step about 0.2 ns worse than the engine's own
  run. This stays open with its figure.

None of the other fixes has been measured by a whole run yet. After them the
last latency fixes were merged (6e4b5fd, RTL freeze), and in the flow the
engine's channel mouths then overflowed the global route (about 1,800 nets
across 1,500 tracks). Metal3 now keeps as little back as Metal5 and the
detailed router settles the overflow. It did, from 43,548 violations to 0 in
about 14 iterations, but the engine then routed at -0.487 ns (TNS -10.9 ns) on
the GHASH FIFO's read pointer to the digit operand, ks_sub to far banks'
addresses and the digit step, which stays open.

Third round on e7052dc (frozen RTL)
-----------------------------------

Both levels ran whole on a clean checkout of e7052dc after its flow (six
threads), engine first, then the own checks on their data.

.. code-block:: text

   ide_engine  FAIL  slack       setup -1.075 ns, u_ghash.multiply_digit[6] to
                                 partial[87], 213 of 35,964 endpoints, TNS -46.1 ns;
                                 recovery -0.029 ns, eng_rst_n to gh_tag[86]
               FAIL  electrical  slew at u_ghash.y_value[11]/RESET_B 3.057 ns
                                 (limit 2.507), 6 pins; 303.3 fF at
                                 u_ghash.u_lengths.mask[91]/Q (limit 300)
               FAIL  drc         only the pending row: NW.b1 is clean
               OPEN  mutants     25 of 30
               PASS  the other 23 checks, hold +0.090 ns, 199.7 mW
   ide_tx      OPEN  size        33,751 logic cells
               OPEN  drc, lvs, levels  the engine's run failed
               FAIL  electrical  only the pending row: every port has its buffer
               PASS  slack (66 of 66), mutants, rtl and the other checks
   own checks  FLAT FAIL        func_on slow setup -1.248 ns (GHASH);
                                func_on and scan_shift fast hold -0.063 ns
               INSERTION PASS   top 1.736 ns, engine 2.863 ns (limit 3.0)
               CURRENT PASS, TOPMETAL PASS, SCAN PASS, RESET X PASS,
               DOMAIN OFF PASS, UPF PASS

* The corner blockages cleared NW.b1, the stream's pruning cleared the
  TopMetal check, and the tag's mask change cleared the tag path, so those
  rows were removed.
* The engine's setup miss grew from the flow's -0.487 ns to -1.075 ns in
  sign-off. On the worst path, multiply_digit[6] drives 458 fF and a buf_4
  behind it 802 fF to three loads about 550 um apart. The flow's own session
  read the same wires at 414 and 719 fF, and sign-off adds 12% to the
  extraction's capacitance at the slow corner. After detailed routing the
  engine read -0.949 ns against +0.258 ns after the tree: the router took the
  GHASH nets round the congestion, and 5,900 of the 9,800 overflowing tracks
  of the global route lay in the 200 um along the engine's east edge, where
  GHASH sits, and 2,700 in the channel west of it.
* The six slews over the limit were on the single tie net of some 14,000
  reset pins of registers without a reset, which repair had built into a
  buffer tree across the die.
* Flat hold missed by 0.063 ns from the register file's key words into the
  engine's key register at the fast corner, where the top's own run read
  +0.2 ns from the engine's timing view.

The engine's placement was then judged at global route, before repair:

.. list-table::
   :header-rows: 1

   * - placement
     - placed WNS
     - tracks over 115%
     - worst slack at global route
     - TNS at global route
   * - frozen flow, repaired again on the legal placement
     - +0.304 ns
     - 10,778
     - -4.34 ns
     - -290 ns
   * - the same, with the placer's routability target at 0.85
     - +0.195 ns
     - 14,533
     - -2.78 ns
     - -328 ns
   * - no cell padding
     - -0.313 ns
     - 6,926
     - -1.12 ns
     - -96 ns
   * - no cell padding, one tie cell beside each tied pin
     - -0.379 ns
     - 6,861
     - -2.19 ns
     - -96 ns

The last placement was taken (3a07132). A closing repair on the routed layout
of e7052dc, with rounds for any gain and 0.7 ns of setup margin, took
sign-off's setup from -1.075 to -0.956 ns (198 endpoints, TNS -35.3 ns) in
three minutes, and is the engine's ECO stage since (504b5a0). The top's
repairs now ask 0.3 ns more hold at the engine's clock pin, and flat hold
then passed in every mode (+0.067 ns at the fast corner) on the top of
0c5696b with the engine of e7052dc (e3073da).

Fourth round: engine of 3a07132, top of 2172d45
-----------------------------------------------

A clean checkout ran the flow at six threads. The engine ran whole on its
layout of 3a07132; its flow has not changed since. The top ran whole on
2172d45, after the register words' gates were taken back and the row-gated
arrays rewritten for the RTL check (see the record of the top's size), with
the engine's run in the same checkout. ``runs/signoff.csv`` holds both runs'
figures, as ``signoff run --record`` wrote them.

.. code-block:: text

   ide_engine  FAIL  slack       setup -0.969 ns, u_ghash.u_fifo.used[0] to
                                 multiply_digit[55], 596 of 35,964 endpoints,
                                 TNS -181 ns; recovery -0.379 ns, eng_rst_n to
                                 gh_tag[45], 5 endpoints
               FAIL  electrical  slew 2.55 ns at gh_tag[6]/SCE (limit 2.507);
                                 307.7 fF at u_scheduler.lead_iv[2][93]/Q
               FAIL  gatesim     keys, seed 1: the register words' gates (RTL of
                                 3a07132); passes 24 of 24 on 2172d45's RTL
                                 (--only gatesim)
               PASS  24 checks, among them drc, lvs, ir (VDD_SW 0.080%,
                     VSS 0.113%), mutants (27 of 30, 16 of 20), coverage
                     (98.2% lines, 97.9% branches), hold +0.077 ns
   ide_tx      PASS  26 checks: size (24,676 logic cells), slack 66 of 66
                     (setup +0.936 ns, hold +0.200 ns), electrical, rtl,
                     gatesim, mutants (27 of 30, 18 of 20), ir (VDD 0.126%,
                     VDD_SW 0.355%, VSS 0.514%), power 227.2 mW
               FAIL  drc, lvs    only the pending rows, now removed: both
                                 clean with the engine's run present
               OPEN  levels      the engine's run fails
   own checks  FLAT FAIL        func_on slow setup -1.142 ns inside the engine
                                (GHASH's FIFO count to the digit operand)
               FLAT PASS        hold in every mode, +0.064 ns at the fast corner
               INSERTION PASS   top 2.362 ns, engine 2.775 ns (limit 3.0)
               CURRENT PASS     worst 31.6% of the DC limit (VSS, Metal1)
               TOPMETAL, SCAN (7 chains), RESET X, DOMAIN OFF, UPF PASS

* The engine's placement without padding gave the global route a third less
  overflow, but after detailed routing its setup read -1.371 ns (TNS -185 ns)
  before repair, against -0.949 ns (TNS -128 ns) for the padded placement of
  e7052dc, and the ECO stage recovered nothing more. Sign-off's worst slack
  moved from -1.075 to -0.969 ns, while its total grew from -46 to -181 ns.
  The same flow with the padded placement and its second repair routed much
  more slowly (1,200 violations left after thirteen iterations) and was not
  finished.
* The ties cleared the slews on the reset pins; two scan-enable pins and one
  register output are now just over the limits.
* The engine's setup stays open: three attempts (route adjustments with the
  congestion left to the detailed router, the ECO stage's closing repair, and
  the placement without padding) have moved it by about 0.1 ns. What limits
  it is the one-cycle GHASH step, whose operand nets span GHASH's region of
  about 1.1 mm by 1.5 mm along the congested east edge.

Fifth round: engine and top of 1c4b441
--------------------------------------

The engine's flow changed as the record of the engine's closure round tells:
GHASH held under the north edge for the first placement, buffer trees on the
reset and the scan enable, the routed repairs on the maximum RC, nets held to
0.5 pF in the ECO stage, and the clock tree's skew held to 0.9 ns. The RTL
did not change; the engine's sign-off now also runs its own bench. One
checkout of 1c4b441's flow ran the engine at six threads, then the top on the
engine's new views, the whole sign-off of the engine and then of the top, and
the own checks on their data. ``runs/signoff.csv`` holds both runs' figures,
as ``signoff run --record`` wrote them.

.. code-block:: text

   ide_engine  OPEN  slack       setup -0.592 ns, u_store.head_word[36] to
                                 g_bank[0]'s A_DIN[36], 211 of 35,964
                                 endpoints, TNS -27.8 ns; -0.049 ns from
                                 u_prep_table.head_block[8][72] to scan_out[0]
                                 outside shift; recovery passes
               FAIL  electrical  only the pending row, now removed: every
                                 slew, load and fanout passes
               PASS  25 checks, among them clocks (port skew 0.189 ns),
                     drc, lvs, ir (VDD_SW 0.082%, VSS 0.083%), mutants
                     (28 of 30, 16 of 20 with the engine's own bench),
                     coverage (100% lines, 99.8% branches), gatesim, rtl,
                     hold +0.069 ns, 146,843 logic cells, 199.4 mW
   ide_tx      PASS  28 checks: slack 66 of 66 (setup +1.034 ns, hold
                     +0.202 ns), electrical, drc, lvs, rtl, gatesim,
                     mutants (28 of 30, 18 of 20), ir (VDD 0.126%,
                     VDD_SW 0.355%, VSS 0.514%), 24,676 logic cells,
                     power 227.5 mW
               OPEN  levels      the engine's run fails
   own checks  FLAT FAIL        func_on slow setup -0.729 ns (TNS -111 ns)
                                inside the engine
               FLAT PASS        hold in every mode, +0.046 ns at the fast corner
               INSERTION FAIL   engine 3.087 ns at u_ring.round_key[2][16]
                                (limit 3.0); top 2.305 ns
               CURRENT PASS     worst 27.4% of the DC limit (VSS, Metal1)
               TOPMETAL, SCAN (7 chains), RESET X, DOMAIN OFF, UPF PASS

* Against the fourth round, the engine's worst setup went from -0.969 to
  -0.592 ns and its total from -181 to -27.8 ns; recovery (-0.379 ns) and
  every electrical miss closed.
* What limits setup now is the die's width: the store's write word reaches
  all fifteen banks, the scheduler addresses them, and the rotator and the
  round units read them, each in one cycle, across 3.2 mm between the two
  columns.
* The engine's latest clock arrival grew from 2.775 to 3.087 ns with the new
  placement and tree; the own check's limit is 3.0 ns.

Sixth round: engine and top of e7fd47e
--------------------------------------

The engine's placement, clock tree and route stages now repair at the
router's high effort, with speed priced at 20% of area for 1% of period
(runs/engine_effort.rst). RTL, constraints and synthesis did not change. One
checkout of e7fd47e's flow ran the engine at six threads, then the top on the
engine's new views, the whole sign-off of the engine and then of the top, and
the own checks on their data. The pending rows of the engine's slack, the
top's levels and the flow's engine setup were taken out before the sign-off
runs, once a first engine run had shown nothing failing under them.
``runs/signoff.csv`` holds both runs' figures, as ``signoff run --record``
wrote them.

.. code-block:: text

   ide_engine  SIGNOFF PASS  27 checks: slack 42 of 42 (setup +0.421 ns,
                     hold +0.101 ns), electrical, clocks (port skew
                     0.323 ns), drc, lvs, ir (VDD_SW 0.09%, VSS 0.10%),
                     mutants (28 of 30, 16 of 20), coverage (100% lines,
                     99.8% branches), gatesim, rtl, 146,843 logic cells,
                     200.7 mW
   ide_tx      SIGNOFF PASS  29 checks: slack 66 of 66 (setup +0.855 ns,
                     hold +0.203 ns), levels, electrical, drc, lvs, rtl,
                     gatesim, mutants (28 of 30, 18 of 20), ir (VDD 0.12%,
                     VDD_SW 0.36%, VSS 0.52%), 24,676 logic cells, power
                     228.8 mW
   own checks  FLAT PASS        every mode: setup +0.310 ns (func_on, slow),
                                hold +0.071 ns (fast)
               INSERTION FAIL   engine 3.083 ns at u_window.cache_h[1][31]
                                (limit 3.0); top 2.366 ns
               CURRENT PASS     worst 48.3% of the DC limit (VSS, Metal1)
               TOPMETAL, SCAN (7 chains), RESET X, DOMAIN OFF, UPF PASS

* Against the fifth round, the engine's worst setup went from -0.592 to
  +0.421 ns; the flow's last figure (+0.593 ns on the maximum RC) was
  0.17 ns above sign-off's.
* The engine's latest clock arrival is 3.083 ns, 0.132 ns of it behind one
  of 70 buffers that the ECO stage's closing repair put ahead of single late
  registers, to move their clocks while it aimed at its 0.7 ns margin.

Seventh round: engine of e7fd47e, top of 3dea05d
------------------------------------------------

The top's clock tree now feeds the engine's clock gate from the port's net,
ahead of the root buffer, with one delay buffer less on the top's branch.
The engine's layout and its whole sign-off run are those of the sixth
round. The same checkout ran the top's flow on the engine's views, the
top's whole sign-off, the own checks and their bad inputs.

.. code-block:: text

   ide_engine  SIGNOFF PASS  (sixth round, unchanged)
   ide_tx      SIGNOFF PASS  29 checks: slack 66 of 66 (setup +0.709 ns,
                     hold +0.203 ns), levels, electrical, clocks (port skew
                     0.088 ns), drc, lvs, rtl, gatesim, mutants (28 of 30,
                     18 of 20), ir (VDD 0.12%, VDD_SW 0.36%, VSS 0.52%),
                     24,676 logic cells, power 228.8 mW
   own checks  FLAT PASS        every mode: setup +0.310 ns (func_on, slow),
                                hold +0.073 ns (fast)
               INSERTION PASS   engine 2.979 ns at u_window.cache_h[1][31]
                                (limit 3.0); top 2.286 ns
               CURRENT PASS     worst 48.3% of the DC limit (VSS, Metal1)
               TOPMETAL, SCAN (7 chains), RESET X, DOMAIN OFF, UPF PASS
   check cases every own check fails on its bad input

* Every target of the sign-off command and of the own checks passes.

Eighth round: benches of 45a8717 on the layouts of the seventh round
--------------------------------------------------------------------

The top-level bench now cuts power-up short and isolates a window whose
successor waits at the port, and the engine's own bench checks exact tag
delays and the ``ks_open_ready`` bound of a prep that meets a lone block
(runs/coverage.rst, runs/mutants.rst). RTL, constraints and flow are those of
the seventh round, so its layouts (engine of e7fd47e, top of 3dea05d) were
kept, and the whole sign-off of each level ran again on them with the
benches of 45a8717, then the own checks and their bad inputs. A first try
ran both levels side by side: the engine's run was stopped when the machine
ran out of memory, and the top's LVS then found no signed-off engine
(``inside/ide_engine``). Both were run again one after the other, at twelve
threads: the engine in 43 minutes, the top in 17.

.. code-block:: text

   ide_engine  SIGNOFF PASS  27 checks: slack 42 of 42 (setup +0.421 ns,
                     hold +0.101 ns), electrical, clocks (port skew
                     0.323 ns), drc, lvs, ir (VSS 0.10%), mutants (28 of
                     30, 17 of 20), coverage (100% lines, 99.8% branches),
                     gatesim, rtl, 146,843 logic cells, 200.7 mW
   ide_tx      SIGNOFF PASS  29 checks: slack 66 of 66 (setup +0.709 ns,
                     hold +0.203 ns), levels, goals, electrical, clocks
                     (port skew 0.088 ns), drc, lvs (the engine a black
                     box that its own run passed), rtl, gatesim, coverage (98.7% lines,
                     98.4% branches), mutants (28 of 30, 18 of 20), ir
                     (VSS 0.52%), 24,676 logic cells, power 228.8 mW
   own checks  FLAT PASS        every mode: setup +0.310 ns (func_on, slow),
                                hold +0.073 ns (fast)
               INSERTION PASS   engine 2.979 ns at u_window.cache_h[1][31]
                                (limit 3.0); top 2.286 ns
               CURRENT, TOPMETAL, SCAN (7 chains), RESET X, DOMAIN OFF,
               UPF PASS
   check cases every own check fails on its bad input

* Timing, power, IR drop and the layout checks gave the figures of the sixth
  and seventh rounds, as the layouts are the same. The engine's control
  mutants went from 16 to 17 of 20 (control 100 is caught), and the top's
  coverage from 98.4% to 98.7% of lines and 98.1% to 98.4% of branches.
* The stricter antenna check (``make check-antenna``'s deck, which takes a
  net as unprotected up to the layer that joins its diode) ran on the top's
  GDS of 3dea05d at three threads in 111 minutes: no gate over the ratio of
  200.

Ninth round: R = 4 (layouts of 9d73413)
---------------------------------------

The RTL moved to four round units (fb6283b) and the layouts of both levels were made again on
the new outline (runs/layout_r4.rst). The whole sign-off of each level ran on 9d73413's layouts
with the benches of ba52d08, the engine first and the top after it, at twelve threads. Both first
runs failed only on the record of figures, because runs/signoff.csv still held the R = 7 figures,
and the top's levels check failed on the engine's verdict. The record was written from those runs
(6e897a6, ``flow/check/record_figures.py``) and both runs were made again.

.. code-block:: text

   ide_engine  first run: 28 checks pass, record fails (40 min)
               slack 42 of 42 (setup +0.074 ns, hold +0.040 ns), electrical,
               clocks (port skew 0.274 ns), drc, lvs, ir (0.07%), mutants
               (26 of 30, 17 of 20), coverage (99.9% lines, 99.6% branches),
               gatesim, equiv, rtl, 127,552 logic cells, 172.8 mW
   ide_tx      first run: 29 checks pass, levels and record fail (17 min)
               slack 66 of 66 (setup +0.567 ns, hold +0.199 ns), goals,
               electrical, clocks (port skew 0.052 ns), drc, lvs (the engine
               a black box), rtl, gatesim, coverage (98.6%, 97.9%), mutants
               (27 of 30, 17 of 20), ir (VDD 0.13%, VDD_SW 0.28%, VSS 0.42%),
               24,915 logic cells, 198.4 mW
   own checks  FLAT FAIL        func_on slow: setup -0.207 ns at
                                engine/ks_sub_q[1] to engine/u_store.g_bank[1]
                                (write enable); hold +0.013 ns (fast);
                                func_off and scan_shift pass
               INSERTION FAIL   top 2.976 ns, engine 2.923 ns (limit 2.85)
               CURRENT PASS     at most 26.9% (VDD, Metal1) at 1.25 times
               TOPMETAL, SCAN (7 chains), RESET X, DOMAIN OFF, UPF PASS
               LATENCY SWEEP PASS   110 runs, every window within 12 cycles

* The flat path is the one that the engine's flow misses by 0.078 ns on the maximum RC: the
  sub-stream register at the engine's port feeds, about 60 gates deep, the store's read and
  write grants and a bank's write enable. The engine's own sign-off passes it by 0.074 ns. Flat,
  with both levels' parasitics and the clock reaching the engine through the top's tree and its
  gate, the same path misses by 0.207 ns; the difference between the two analyses was not taken
  apart. It stays open (signoff/pending).
* The tx_clk trees meet the requirement's 3.0 ns and miss the 2.85 ns they were built to. The
  flow's extraction gave 2.844 ns at the top and 2.608 ns in the engine; sign-off's gives
  2.976 and 2.923 ns.

The second runs read the same layouts and the record of 6e897a6:

.. code-block:: text

   ide_engine  SIGNOFF PASS  29 checks, record 22 of 22; figures as in the first run
               (37 min at twelve threads)
   ide_tx      SIGNOFF PASS  31 checks, levels and record 23 of 23; figures as in
               the first run (17 min)

Tenth round: the window start's match registered (layouts of 3f2c936)
---------------------------------------------------------------------

The RTL change of f224ad9 (runs/layout_r4.rst, Second layout) was laid out again on a clean
build/ (``make THREADS=12 layout``, 35 minutes for both levels). The engine's runs, at twelve
threads, came first:

.. code-block:: text

   ide_engine  partial run (--only lock,design,size,placement,routing,bench,power,
               parasitics,corners,slack,constrained,exceptions,electrical,clocks):
               14 of 14 pass, setup +0.582 ns, hold +0.020 ns (fast corner);
               the record of the engine written from it (fd1cbe6)
   ide_engine  first whole run: 28 pass, mutants fail (all 25 of 30, 83.3%,
               bar 85), survivor 19 new in ks_prep_table.sv (runs/mutants.rst)
   ide_engine  second whole run, bench of 13d2a6a: mutants fail again, 25 of 30
               (the new windows started on sub-streams 0 to 2, the mutant acts
               on sub-stream 11 alone); stopped after its mutant verdict
   ide_engine  SIGNOFF PASS, third whole run, bench of 7670e3e: 29 checks,
               record 22 of 22; slack 42 of 42 (setup +0.582 ns, hold
               +0.020 ns), electrical 19 of 19, clocks (port skew 0.328 ns,
               clock slew 67 ps), drc, lvs, ir (VDD_SW 0.072%, VSS 0.083%),
               coverage (99.9% lines, 99.6% branches), mutants (26 of 30,
               86.7%; control 15 of 20, 75%), gatesim, equiv, rtl; 128,151
               logic cells, 171.7 mW (25 min)
   ide_tx      partial run (the same groups and goals): 15 of 15 pass, setup
               +0.671 ns, hold +0.201 ns; the record of the top written from it,
               the power kept until the whole run (the partial run leaves out
               the engine's power)
   ide_tx      SIGNOFF PASS, first whole run: 31 checks, levels and record;
               slack 66 of 66 (setup +0.671 ns, hold +0.201 ns), goals,
               electrical 28 of 28, clocks (tx_clk port skew 0.081 ns), drc, lvs
               (the engine a black box), ir (VDD 0.125%, VDD_SW 0.276%, VSS
               0.416%), coverage (98.6%, 97.9%), mutants (27 of 30, 90%;
               control 16 of 20, 80%), gatesim, rtl; 24,915 logic cells,
               197.3 mW for the top with the engine (12 min)
   own checks  FLAT PASS        every mode and corner; func_on slow setup
                                +0.503 ns, hold +0.324 ns; func_on fast hold
                                +0.001 ns; func_off and scan_shift pass
               INSERTION FAIL   top 3.186 ns at framer.u_egress.hold_pointer[2],
                                engine 3.022 ns at engine/u_rotator.live_queue
                                [6][125] (0.554 ns to the engine's pin, 2.468 ns
                                inside); limit 2.85 ns, requirement 3.0 ns
               CURRENT PASS     at most 27.3% (VSS, Metal1, top) at 1.25 times
               TOPMETAL, SCAN (7 chains), RESET X, DOMAIN OFF, UPF PASS
               LATENCY SWEEP PASS   110 runs, every window within 12 cycles
   flow        FLOW RESULTS PASS (engine ECO stage +0.715 ns, hold +0.101 ns;
               top +0.587 ns, hold +0.201 ns; 0 router violations)
   equivalence make equivalence: both levels' synthesized and final netlists
               EQUIVALENT; the damaged netlist refused

The top's record was then written again from its whole run (power 197.3 mW, within the 2% of
the record that the run had read). The flat path that the ninth round missed by 0.207 ns is
gone: the compare that led it now ends in a register.

The tx_clk trees are now over the requirement's 3.0 ns at both levels, where the ninth round's
layouts met it (2.976 and 2.923 ns). The insertion check's EXTRA_TCL hook, given a script outside
the checkout, printed the top's registers at a mean of 3.094 ns (6,737 pins, all but 2 between
2.9 and 3.2 ns), the engine clock gate's output at 0.329 ns and the engine's pin at 0.554 ns;
the integration tables of the same runs give the engine's registers 2.496 / 2.618 / 3.022 ns
(min / mean / max). The engine's tree estimate rose from 1.614 to 1.695 ns
on 9d73413 to 1.715 to 1.830 ns on this netlist, and its routed tree at sign-off has a mean
of 2.05 ns and its latest register 2.468 ns from the engine's pin. The top's own registers
follow, since the top's tree is balanced to the engine view's longest clock path (2.10 to
2.60 ns by input slew, from the engine's final stage) through a chain of up to 17 levels of
small buffers. The item stays open (signoff/pending) with what was tried and what was not.

The top was then laid out again with its tree aimed at the engine's mean (397ddaf,
runs/layout_r4.rst), on the same engine views, and its record written first from a partial run
(lock, design, parasitics, corners, slack, electrical, clocks: setup +0.691 ns, hold +0.199 ns)
with the other figures of its first whole run:

.. code-block:: text

   ide_tx      SIGNOFF PASS, second whole run at nine threads: 31 checks, levels
               (the engine's third run) and record; slack 66 of 66 (setup
               +0.691 ns, hold +0.199 ns), electrical, clocks (tx_clk port skew
               0.084 ns, port registers at a mean of 2.586 ns), drc, lvs, ir
               (VDD 0.124%, VDD_SW 0.276%, VSS 0.416%), coverage and mutants as
               in the first, 197.3 mW (15 min)
   own checks  FLAT PASS        every mode and corner; func_on slow setup
                                +0.188 ns (recovery, tx_reset_sync to a slot
                                counter of the framer), hold +0.324 ns; func_on
                                fast hold +0.001 ns
               INSERTION FAIL   top 2.833 ns at egress.payload_queue.rdata[37]
                                (meets 2.85 and 3.0 ns), engine 3.028 ns at
                                engine/u_rotator.live_queue[6][125] (0.560 ns to
                                the engine's pin, 2.468 ns inside)
               CURRENT PASS     at most 26.7% (VSS, Metal1, top) at 1.25 times
               TOPMETAL, SCAN (7 chains), RESET X, DOMAIN OFF, UPF PASS
               LATENCY SWEEP PASS   110 runs, every window within 12 cycles
               BYPASS           VDD 0.14% at full-rate bypass, current density
                                25.9% (VDD, Metal1)

The top's record was written again from this whole run. The engine's latest register is the one
open insertion figure: 28 ps over the requirement's 3.0 ns, inside the engine.


Eleventh round: the RTL faults mended (layouts of 7c2ab5e)
----------------------------------------------------------

The RTL of 3c0a748 (runs/rtl_faults.rst) was laid out on a clean build/ (``make THREADS=8
layout``), and the power, IR drop and current density of both levels are now taken over the
workload's back-to-back writes (``[power]`` from ``writes_start_ns`` to ``writes_end_ns``, 28,660
to 80,356 ns of the workload run).

.. code-block:: text

   ide_engine  first whole run, layout of 68969e1: 27 pass; antenna fails on five
               scan_en tree nets (Metal3 ratio 201.7 to 222.4, at most 200), and
               record; mutants 26 of 30 and 15 of 20 (control 104 survives the
               new idle run); the engine's final stage now repairs antennas
               (7c2ab5e), and both levels were laid out again from that stage
   ide_engine  second whole run, layout of 7c2ab5e: 28 pass, record fails (its
               figures not yet written); setup +0.482 ns, hold +0.034 ns (fast
               corner), port skew 0.403 ns, ir (VDD_SW 0.086%, VSS 0.077%),
               coverage (99.9% lines, 99.6% branches), mutants (26 of 30,
               86.7%; control 15 of 20, 75%); 127,479 logic cells, 183.3 mW
               over the writes (171.7 mW over the whole run before)
   ide_tx      first whole run: 29 pass, levels (the engine's report said FAIL)
               and record fail; setup +0.667 ns, hold +0.199 ns, tx_clk port
               skew 0.061 ns, ir (VDD 0.142%, VDD_SW 0.294%, VSS 0.445%),
               coverage (98.4%, 97.8%), mutants (27 of 30, 90%; control 16 of
               20, 80%); 25,574 logic cells, 211.9 mW for the top with the
               engine; the record of both levels written from these runs (8cc46a7)
   own checks  FLAT PASS        every mode and corner; func_on slow setup
                                +0.108 ns, hold +0.333 ns; fast hold +0.018 ns
               INSERTION FAIL   top 2.663 ns at egress.header_write[0], engine
                                3.137 ns at engine/u_ghash.y_value[113]
                                (0.565 + 2.573 ns)
               CURRENT PASS     at most 29.6% (top VSS, Metal1); engine 24.7%
               TOPMETAL PASS, SCAN PASS (7 chains, 256 bits each), RESET X PASS
               (RTL and netlists), DOMAIN OFF PASS, UPF PASS
               LATENCY SWEEP PASS 140 runs, every window within its limit
               bypass report     214.4 mW, VDD 0.15%, 29.3% (Metal1)
   equivalence both levels' synthesized and routed netlists EQUIVALENT
   ide_engine  SIGNOFF PASS, third whole run on the same layout (its own output
               folder, then taken as build/signoff/ide_engine): 29 checks,
               record 22 of 22, every figure as in the second run
   ide_tx      second whole run: 30 pass, levels fails (the engine's third run
               had not ended); record 25 of 25
   ide_tx      SIGNOFF PASS, third whole run: 31 checks, levels and record
               pass; figures as in the first run (setup +0.667 ns, hold
               +0.199 ns, 211.9 mW)

Not run in this round: a hand-off from a clean checkout, the kit's extra DRC rules and the
release run of the sign-off command.


Twelfth round: the closing repair without later clocks (layouts of 3b06cbf)
-----------------------------------------------------------------------------

The engine's closing repair no longer moves late registers' clocks below the tree's leaves, and
its final stage repairs hold as sign-off reads the fast corner (runs/layout_r4.rst, twelfth
round). Both levels were laid out again with ``make THREADS=8 layout`` on the RTL of 3c0a748;
the synthesized netlists came out as before.

.. code-block:: text

   ide_engine  whole run, layout of b95ce88 (23 tree buffers sized up in the ECO):
               slack fails (hold -0.127 ns at the fast corner, gh_tag[73] to the
               scan input of gh_tag[74], 7 ends), clocks fails (tx_clk port skew
               0.503 ns at gh_tag[74]); the engine's latest register read 2.565 ns
               from its port on this run's extraction; stopped during DRC, and
               the sizing dropped (3b06cbf)
   ide_engine  first whole run, layout of 3b06cbf: 28 pass, record fails (setup
               +0.301 ns against the recorded +0.482 ns); hold +0.080 ns (fast
               corner), port skew 0.397 ns, IR VDD_SW 0.086%, mutants 26 of 30
               and 15 of 20; 127,479 logic cells, 182.7 mW over the writes; the
               engine's record written from this run
   ide_tx      first whole run (started while the engine's second run was going):
               levels fails (no passing engine report yet), and with the engine
               not yet judged drc and lvs check inside it (drc: 15,360 Metal1 pin
               shapes of the kit's 64x64 SRAM off the 5 nm grid), power 28.3 mW
               without the engine; record fails on setup (+0.499 ns against
               +0.667 ns) and power; setup +0.499 ns, hold +0.200 ns, port skew
               0.085 ns, mutants 27 of 30 and 16 of 20; the top's record written
               from this run but power
   own checks  FLAT PASS        every mode and corner; func_on slow setup
   (first runs)                 +0.064 ns, hold +0.336 ns; fast hold +0.064 ns
               INSERTION FAIL   top 2.662 ns at framer.u_egress.tag_store[1][66],
                                engine 2.891 ns at engine/u_ghash.y_value[106]
                                (0.572 + 2.319 ns); within 3.0 ns, over 2.85 ns
               CURRENT PASS     at most 34.2% (top VSS, Metal1); engine 24.7%
               TOPMETAL PASS, SCAN PASS, RESET X PASS (RTL and netlists),
               DOMAIN OFF PASS, UPF PASS
               LATENCY SWEEP PASS 140 runs, every window within its limit
               bypass report     213.5 mW, VDD 0.14%, 23.3% (VDD)
   equivalence both levels' synthesized and routed netlists EQUIVALENT
   ide_engine  second whole run: stopped after power (the machine's memory ran
               out with the top's run and the own checks beside it)
   ide_engine  SIGNOFF PASS, third whole run: 29 checks, record 22 of 22,
               figures as in the first run
   ide_tx      second and third whole runs: stopped, since each reached DRC
               before the engine's passing report existed
   ide_tx      SIGNOFF PASS, fourth whole run, after the engine's passing run: 31
               checks, levels, drc and lvs pass with the engine judged by its own
               run, record 25 of 25 (power recorded as 211.89 mW, measured 210.9
               mW); setup +0.499 ns, hold +0.200 ns, port skew 0.085 ns, IR VDD
               0.15%, VDD_SW 0.29%, VSS 0.44%, mutants 27 of 30 and 16 of 20; the
               top's record then written from this run
   own checks  INSERTION FAIL again on the passing runs: top 2.662 ns, engine
               2.891 ns (0.572 + 2.319 ns), as on the first runs

The other own checks ran on the first whole runs of the same layouts, whose extraction and
netlists the passing runs repeat; they were not run again. ``make handoff`` and ``make
integration-tables`` were not run on these layouts, nor the kit's extra DRC rules.

Thirteenth round: the engine's tree on Metal4 and Metal5 (layouts of 4cbdf8c)
-------------------------------------------------------------------------------

The engine's clock tree is built and routed with its trunk nets on Metal4 and Metal5 at twice
the width and spacing (runs/layout_r4.rst, thirteenth round). Both levels were laid out with
``make THREADS=7 layout`` on the RTL of 3c0a748; the synthesized netlists came out as before.

.. code-block:: text

   ide_engine  whole run, layout of a461988: 28 pass, electrical fails (slew at
               tree_scan_en_0_0/A and tree_scan_en_0_1/A, 3.79 ns against 2.507 ns
               at the slow corner, in both modes and all corners: their net ran
               4,373 um round the western banks); setup +0.185 ns, hold +0.046 ns,
               record passes; the final stage then buffered those loads (4cbdf8c)
   equivalence both levels' synthesized and routed netlists EQUIVALENT, the
               damaged netlist refused (on the layouts of 4cbdf8c)
   ide_engine  SIGNOFF PASS, whole run on the layout of 4cbdf8c: 29 checks, record
               24 of 24; setup +0.179 ns, hold +0.047 ns, clock skew 0.401 ns, port
               skew 0.226 ns, IR VDD_SW 0.16%, VSS 0.09%, 183.5 mW over the writes,
               127,479 logic cells, mutants 26 of 30 and 15 of 20; the engine's
               record then written from this run
   ide_tx      SIGNOFF PASS, whole run after the engine's passing run: 31 checks,
               levels, drc and lvs pass with the engine judged by its own run, record
               25 of 25; setup +0.385 ns, hold +0.199 ns, port skew 0.093 ns, IR VDD
               0.15%, VDD_SW 0.29%, VSS 0.44%, 211.5 mW with the engine, mutants 27 of
               30 and 16 of 20; the top's record then written from this run
   own checks  INSERTION PASS   top 2.201 ns at framer.u_ingress.write_pointer[0],
   (passing                     engine 2.459 ns at engine/u_store.g_bank[5].u_bank.macro
   runs)                        (0.597 + 1.862 ns); limit 2.85 ns
               FLAT FAIL        func_on slow setup -0.111 ns, engine/u_ghash.y_value[98]
                                to engine/u_ghash.partial[105] (launch on the engine's
                                latest branch at 2.444 ns, capture at 2.080 ns); hold
                                +0.299 ns; func_on fast hold +0.023 ns; func_off slow
                                setup +0.014 ns; scan_shift passes
               CURRENT PASS     at most 32.0% (VSS, Metal1)
               TOPMETAL PASS, SCAN PASS (7 chains, 256 bits each), RESET X PASS
               (RTL and netlists), DOMAIN OFF PASS, UPF PASS
               LATENCY SWEEP PASS 140 runs, every window within its limit
               bypass report     214.0 mW, VDD 0.15%, 29.5% (VDD, Metal1)

``make handoff`` and ``make integration-tables`` were not run on these layouts, nor the kit's
extra DRC rules.
