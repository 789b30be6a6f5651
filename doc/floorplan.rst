Floorplan and budgets
=====================

The die is a rectangle of 3128.64 um by 1956.78 um (1.60 to 1). The engine
partition fills its southern part and the always-on band its northern part.
Signals route on Metal2 to Metal5, the supply straps of the top run on
TopMetal1, and nothing is drawn on TopMetal2, which belongs to the chip.
Inside the engine the clock tree's nets above the leaves keep to Metal4 and
Metal5 at twice the width and spacing, and the tree is built for those
layers; the leaf nets to the registers take the signal layers.

Outline
-------

The outline is fixed from RTL freeze on. It was sized from the synthesized
netlists of the R = 4 RTL (fb6283b) at 62% starting utilization, counted
over cells and macros before scan and repair.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - macros
     - contents
     - core at 62%
   * - ide_engine
     - 2.00 mm2 (138,979 cells)
     - 0.76 mm2 (15 banks of 784.48 x 64.36 um)
     - 2.76 mm2
     - 4.45 mm2
   * - ide_tx, own logic
     - 0.52 mm2 (26,356 cells)
     - 0.24 mm2 (two queues)
     - 0.76 mm2
     - 1.22 mm2

The engine spans the top's core below the band, with a 20.16 um gap on every
side and a 20.16 um core margin at the top; the engine's own die adds 4.8 um
and 7.56 um to its core on each side. With the top's die W wide and the band
b high, the band's core and the engine's core must hold their contents at
62%, and the die must be 1.6 times as wide as it is high:

    (W - 40.32) b = 1.22 mm2

    (W - 90.24) (W / 1.6 - b - 95.76) = 4.45 mm2

This gives W = 3128.9 um, b = 396.5 um and an engine core of 3038.6 um by
1463.3 um. On the cell grid the engine core is 6330 sites by 387 rows,
3038.40 um by 1462.86 um (62.0%), in a die of 3048.00 um by 1477.98 um. The
top's die is the engine's width plus the gaps and margins, 3128.64 um, and its
height follows from the aspect ratio as 507 rows and the margins, 1956.78 um,
which leaves a band of 396.90 um on the rows (61.9%). The engine's floorplan script holds
this outline, and the top's script derives its die from the engine's LEF
view.

Scan flops, tie cells, the port buffers and the repair after placement raise
the utilization to 74.2% in the engine and 73.1% in the band (the band's
figure leaves out the engine and the gap round it). The floorplan check holds
both between 55% and 78%.

Engine
------

The ring sets the engine's floorplan. Round unit u performs rounds u+1, u+5,
u+9 and u+13 and reads the banks of those rounds, and bank 0's key is added at
the ring's entry, ahead of unit 0. Each unit passes a 128-bit state with its
valid, round and meta bits (154 nets) to the next, and unit 3 passes back to
unit 0. A block leaves the ring from unit 1 after round 14 for the store, the
prep table, the window and the rotator. Banks 0 to 11 also hold the openings
of sub-streams 0 to 11, which the store reads for the window and the rotator,
and banks 12 to 14 hold H and E_K(J0) for GHASH.

.. list-table::
   :header-rows: 1

   * - unit
     - rounds and banks
     - column
   * - 0
     - 1, 5, 9, 13, and bank 0 at the entry
     - west
   * - 1
     - 2, 6, 10, 14
     - east
   * - 2
     - 3, 7, 11
     - east
   * - 3
     - 4, 8, 12
     - west

The banks stand in two columns, which the ring runs round: unit 0 to unit 1
across the south of the middle, up the east column to unit 2, across the
north to unit 3 and down the west column to unit 0. Each column lists its
banks from south to north in the order of its units, and each two that
follow each other face across a channel, the lower one mirrored (MX) with
its pins at its top edge and the upper one upright (R0) with its pins at its
bottom edge. Units 0 and 3 meet in the channel of banks 13 and 12, which the
link from unit 3 to unit 0 crosses. The east column has one bank fewer, so
its northern slot is left open.

.. list-table::
   :header-rows: 1

   * - channel (south to north)
     - west column, lower and upper bank
     - east column, lower and upper bank
   * - 1
     - 0 and 1 (entry, unit 0)
     - 2 and 6 (unit 1)
   * - 2
     - 5 and 9 (unit 0)
     - 10 and 14 (unit 1)
   * - 3
     - 13 and 12 (units 0 and 3)
     - 3 and 7 (unit 2)
   * - 4
     - 8 and 4 (unit 3)
     - 11 (unit 2), open above

Pairs stand back to back with a 10.08 um gap that a placement blockage keeps
free, and a strip two rows high (7.56 um) along each bank's pin edge is kept
free of cells too, so that the router reaches the pins where a channel's
nets crowd out of its mouth. The banks block Metal1 to Metal4 and Metal5 runs
east to west, so a net can cross a column only along a channel or round its
ends.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - channel height
     - 229.43 um
     - (1462.86 - 8 x 64.36 - 3 x 10.08) / 4
   * - channel mouth
     - about 830 tracks
     - Metal3 and Metal5 across 229 um, less the adjustments and the Metal5
       straps, for two banks' data, address and read nets (about 400) and a
       ring link (154)
   * - column inset from the core edge
     - 151.2 um
     - a ring link and a round key between channels (282 nets) at about 2.4
       free tracks per um on Metal2 and Metal4, 116 um, and cells at the
       mouths
   * - middle between the columns
     - 1167.5 um
     - the rest of the core

Every port lies on the north edge between the columns, under the top's band.
GHASH's ports (``gh_*``) take the middle 400 um of that edge.

The engine is placed without regions. With GHASH held in a block under the
north edge, as at R = 7, the cells outside it packed against its walls and
the columns' inner mouths, and the router's first iterations climbed to over
200,000 violations. Round units held at their banks' pin edges, or the
keystream control held in the middle, crowded the mouths more still
(runs/layout_r4.rst). Left free, the placer keeps the ring together west of
the middle, beside the west column, and puts GHASH in the north-east, round
the east column's open slot and partly over its top banks.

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
gate and the engine's own tree, stay within the specification's insertion
limit of 3.0 ns; the trees are to be built to 2.85 ns. The top's own
tree is held to 0.5 ns of skew and its branch of the root carries no delay
buffer of the flow's: at R = 7 three balanced it to the engine's longer tree
(runs/engine_effort.rst), but at R = 4 one of them already put the top's
latest register 0.3 ns after the engine's (runs/layout_r4.rst, Clock
insertion). The tree builder itself balances the top to the engine's latest
register through a chain of single-load buffers at the root, and the clock
tree stage shortens that chain by up to 0.45 ns, so that the top's registers
meet the engine's port registers at their mean (runs/layout_r4.rst, Top tree
aimed at the engine's mean). The engine's own tree is 7 levels deep: its trunks
cross the engine's width, and sign-off counts each via at the technology LEF's
20 ohms, so they are kept to the two top signal layers, where a turn takes one
cut, at half the resistance per micron (runs/layout_r4.rst, thirteenth round).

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

The top's grid runs 15 TopMetal1 straps (10 um wide, about 208 um apart) north to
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
     - 3,363 and 3,362
   * - 3 to 6
     - tx_clk behind the engine's clock gate, engine
     - 4,295 (4,294 in the last)

No chain crosses a clock or a power domain, and none ends on a synchronizer,
since synchronizer flops are left out of the chains.

Timing budgets
--------------

Every engine port is registered inside the engine. ``ks_sub``, ``ks_slot``
and ``ks_iv`` also feed the start match before their input registers. Of
each 8 ns period the top's side of an engine port takes 3.0 ns: the
launching register's clock to output, the wire across the band and the clamp
for outputs, or the wire to the engine's pin for inputs. The engine
therefore has an input delay of 3.0 ns and an output delay of 3.0 ns, and
8.0 - 3.0 - 0.24 = 4.76 ns for its own side of each port path. Minimum
delays are 0 ns at both levels, so each port register carries its own hold
margin.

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
sign-off's setup came out 0.6 ns below the route's own figure. That stage
also holds every net to 0.5 pF and 1.0 ns of slew, since at R = 4 the routed
misses each ran through two or three nets of 0.1 to 0.4 pF behind
single-size gates, each slower than 1 ns, which the Liberty limit lets pass.
Ahead of that repair, each register that starts a routed miss and has over
1 ns of slack at its own input takes its clock from the net ahead of its leaf
buffer, about 0.2 ns earlier, one register to a net within the fanout
limit of 8. The closing repair moves no clock later. The final stage
repairs hold once more on the routed wires as sign-off reads the fast
corner: the extraction's minimum RC and the vias' resistance of the
technology LEF, which the kit's flow values set ten times lower. Its repairs on
routed wires, in the route and ECO stages, read the slow corner on a copy of
the extraction rules whose capacitances are scaled by 1.12, which is the
maximum RC that sign-off reads there; the fast corner is read on the same
copy. Its cells are
placed without padding, which left about a third fewer tracks over capacity
in the global route, and each tied pin has a tie cell of its own.
At the top, the repairs ask 0.3 ns more hold at the engine's clock pin than
the constraints do, for the paths into the engine's key inputs.
