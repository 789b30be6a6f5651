Floorplan and budgets
=====================

The die is a rectangle of 3282.72 um by 2051.28 um (1.60 to 1). The engine
partition fills its southern part and the always-on band its northern part.
Signals route on Metal2 to Metal5, the supply straps of the top run on
TopMetal1, and nothing is drawn on TopMetal2, which belongs to the chip.

Outline
-------

The outline is fixed from RTL freeze on. It was sized by the rule below at
62% starting utilization, counted over cells and macros before scan and
repair, on the engine's netlist of the last sizing run (2.92 mm2 of
contents): an engine core of 3192.48 um by 1477.98 um (6651 sites by 391 rows,
die 3202.08 by 1493.10 um) and a top die of 3282.72 um by 2051.28 um. The band's height was set from
the first synthesis of the top (0.88 mm2 of contents); the engine's size
follows its netlist at every run. The figures below are those of the RTL at
the first integration.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - macros
     - contents
     - core at 62%
   * - ide_engine
     - 1.92 mm2
     - 0.76 mm2 (15 banks of 784.48 x 64.36 um)
     - 2.68 mm2
     - 4.32 mm2
   * - ide_tx, own logic
     - 0.59 mm2
     - 0.24 mm2 (two queues)
     - 0.83 mm2
     - 1.34 mm2

The engine spans the top's core below the band, with a 20.16 um gap on every
side and a 20.16 um core margin at the top. The band must hold 1.43 mm2
(first synthesis) over a width of about 3 mm, so it is 480 um high. With the die at 1.6 to 1, the
engine's height h then satisfies

    (1.6 (h + 480 + 80.64) - 80.64) h = 4.32 mm2

which gives an engine core of 3083.52 um by 1409.94 um (die 3093.12 by
1425.06 um with its own margins of 4.8 um and 7.56 um). The top's die is the
engine's width plus the gaps and margins, and its height is set by the
aspect ratio, which leaves a band of 476.28 um. Until RTL freeze the engine's
floorplan script computed its outline from its netlist by this rule; it now
holds the frozen outline, and the top's script still derives its die from the
engine's LEF view.

Scan flops, the port buffers and the repair after placement raise the
utilization to about 71% in the engine and 65% in the band (the band's figure
leaves out the engine and the gap round it). The floorplan check holds both
between 55% and 78%.

Engine
------

The round-key banks stand in two columns of pairs. Round unit u reads banks
u+1 and u+8, which face each other across its channel: bank u+8 is mirrored
(MX) with its pins at its top edge and bank u+1 is upright (R0) with its pins
at its bottom edge. Units 0 to 3 stack in the west column and units 4 to 6 in
the east one, with bank 0 at the top of the east column, facing south. Pairs
stand back to back with a 10.08 um gap that a placement blockage keeps free,
and a strip two rows high (7.56 um) along each bank's pin edge is kept free
of cells too, so that the router reaches the pins where a channel's nets
crowd out of its mouth.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - channel height
     - 216.2 um
     - (1409.94 - 8 x 64.36 - 3 x 10.08) / 4
   * - column inset from the core edge
     - 151.2 um
     - room for the channel's second mouth
   * - centre between the columns
     - 1321.1 um
     - GHASH under the north edge, then key loader, store control, rotator,
       prep table and port registers

The columns stand 151.2 um in from the core's edges because a channel that
opens at one end only cannot carry a round unit's nets (see the run record
on the engine's channels). Every port lies on the north edge between the
columns, under the top's band. The banks block Metal1 to Metal4, so nets
cross them on Metal5 only.

For its first placement the engine holds GHASH (its core and the tag
registers, 41,144 cells of 0.57 mm2) in a region between the columns under
the north edge, where its ports lie: 20 um clear of the banks on each side,
and high enough for the cells to fill 65% of it (1281 by 687 um). Synthesis
flattens the engine and only registers keep their unit's name, so each gate
is given to the unit of the nearest register whose input cone holds it. The
region is dropped once the cells have their places, so that repair and
legalization are free of it. Left free, the placer spread GHASH over the east
column, whose banks its operand nets can cross on Metal5 alone, and the
router took those nets round the banks (see the run record on the engine's
placement).

The reset and the scan enable each reach thousands of pins across the die.
After placement each gets a buffer tree of its own, built by halving the
pins by place, two halvings a level, with one buffer in the middle of each
group, sized by its estimated load and kept from later repairs. A leaf has
at most 8 pins and a branch 4 buffers, for the kit's fanout limit of 8, and
a leaf's pins lie within 150 um of each other: cut by count alone, one leaf
of the reset's sparse pins had 669 fF of wire, which sign-off read 1 ns
slower than the flow. The repairs had buffered the
reset as a chain of 35 cells along its Steiner tree.

The engine's grid has Metal1 rails, Metal4 straps (1.84 um every 50.4 um)
and Metal5 straps (1.6 um every 15.12 um) over the whole core, banks
included. The Metal5 pitch is set by the banks' array supply pins, which
reach only 19 um into a bank: at 15.12 um a strap of each net crosses them
wherever a bank stands. The Metal5 straps are the engine's supply pins
(VDD_SW and VSS).

Top
---

The two queues stand side by side against the north edge at the east end,
pins facing south to the egress logic below them. Together they are
1589 um wide, a little over half the die, so the header queue's western end
lies just west of the middle. The engine clock gate is placed in the band right
above the engine's clock pin. It takes tx_clk from the port's own net, ahead of
the top's root buffer, so that the engine's registers, which sit behind the
gate and the engine's own tree, stay within the 3.0 ns insertion limit; the
top's branch of the root carries three delay buffers to balance it
(runs/engine_effort.rst).

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
   * - ``tl_*``
     - west, within the band
     - Metal3
   * - ``ll_*``
     - east, within the band
     - Metal3
   * - ``cfg_*``, ``pwr_*``, ``reg_clk``, ``reg_rst_n``, ``scan_*``, ``test_mode``
     - north, west half
     - Metal2
   * - ``tx_clk``, ``tx_rst_n``
     - north, within 100 um of the middle
     - Metal2
   * - VDD, VDD_SW, VSS
     - north and south, five taps each
     - TopMetal1

The top's grid runs 15 TopMetal1 straps (10 um wide, about 211 um apart) north to
south over the whole die, five of each net in turn, and each strap is a tap
on both edges. Wide TopMetal lines keep 5 um apart where they run side by
side for over 50 um, which straps this far apart always do. VDD_SW and VSS
straps drop onto the engine's Metal5 pins, VDD passes over the engine
unconnected, and in the band Metal1 rails, Metal4 and Metal5 straps carry VDD
and VSS to the cells and queues.

Scan
----

After the floorplan every flop but those of the synchronizers and reset
synchronizers is replaced by its scan twin in place, with its scan enable on
``scan_en``. After a first placement the flops of each clock are ordered in a
snake by rows and cut into chains of equal length.

.. list-table::
   :header-rows: 1

   * - chain
     - clock and domain
     - flops (first placement)
   * - 0
     - reg_clk, top
     - 77
   * - 1, 2
     - tx_clk, top
     - 3,329 each
   * - 3 to 6
     - tx_clk behind the engine's clock gate, engine
     - about 3,730 each

No chain crosses a clock or a power domain, and none ends on a synchronizer,
since synchronizer flops are left out of the chains.

Timing budgets
--------------

Every engine port is registered inside the engine. Of each 8 ns period the
top's side of an engine port takes 3.0 ns: the launching register's clock to
output, the wire across the band and the clamp for outputs, or the wire to
the engine's pin for inputs. The engine therefore has an input delay of
3.0 ns and an output delay of 3.0 ns, and 8.0 - 3.0 - 0.24 = 4.76 ns for its
own side of each port path. Minimum delays are 0 ns at both levels, so each
port register carries its own hold margin.

In shift, the top's scan ports take 10 ns of the 40 ns period each way. The
engine's scan ports take 12 ns, which adds 2 ns for the top's wires between
the pins and the engine. Outside shift the scan ports carry no function and
are held to 2 ns (top) and 3 ns (engine).

.. list-table::
   :header-rows: 1

   * - path
     - bound
     - reason
   * - register port request and command to tx_clk
     - 8.0 ns, no hold
     - read at least two tx_clk cycles after the request passes its synchronizer
   * - acknowledge and read data to reg_clk
     - 8.0 ns, no hold
     - read after the acknowledge passes its synchronizer
   * - ``pwr_iso_en``, ``pwr_good``
     - 8.0 ns, no hold
     - asynchronous, synchronized in the sequencer
   * - ``tx_rst_n``, ``reg_rst_n``
     - 8.0 ns, no hold
     - asserted asynchronously, released through reset synchronizers

Port drivers are sg13g2_buf_4 (sg13g2_buf_8 on clocks). Outputs carry 20 fF at
the top, for a neighbouring block's input and its wire, and 10 fF at the
engine, for the top's clamp and the short wire to it. The views of the
engine for the top are written without the port drivers, so that the top's
own clock tree and clamps time its ports.

Layout margins
--------------

The layout is timed on nominal wires, while the sign-off reads the slow
corner with the extraction's maximum RC, about 11% higher. Setup is therefore
repaired to a margin of 0.3 ns after the clock tree and at global route, and
0.4 ns on the routed wires. Hold is repaired to 0.1 ns, which the banks and
queues need most: they ask for 1.04 ns of hold at their data pins at the slow
corner. Slew and capacitance keep 10% below the Liberty limits.

The engine then closes in an ECO stage on its routed layout, with 0.7 ns of
setup margin and 25% on slew and capacitance, because on its long GHASH nets
sign-off's setup came out 0.6 ns below the route's own figure. Its repairs on
routed wires, in the route and ECO stages, read the slow corner on a copy of
the extraction rules whose capacitances are scaled by 1.12, which is the
maximum RC that sign-off reads there; the fast corner is read on the same
copy. Its cells are
placed without padding, which left about a third fewer tracks over capacity
in the global route, and each tied pin has a tie cell of its own.
At the top, the repairs ask 0.3 ns more hold at the engine's clock pin than
the constraints do, for the paths into the engine's key inputs, and the top's
branch of the clock root has four buffers of its own, so that the top's
leaves come nearer the engine's latency.
