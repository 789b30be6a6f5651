Engine closure: GHASH's region, the port trees and the maximum RC
=================================================================

The whole sign-off of the engine of 3a07132 missed setup by 0.969 ns and
recovery by 0.379 ns. Both were read from its reports and its layout.

- Setup: every failing path lay in GHASH, from the FIFO count and the
  multiplier's digit and operand registers to the digit, Y and partial
  registers. Their nets carried up to 698 fF between cells 0.42 mm apart.
  Labelling each gate with the unit of the nearest register whose input
  cone holds it showed GHASH spread over 1.15 by 1.4 mm round the east column
  of banks. The banks block Metal1 to Metal4, so GHASH's nets that crossed a
  bank row had Metal5 alone, between the grid's straps, and the router took
  them round the column's ends.
- Recovery: the reset from the engine's port reached its farthest registers
  through 35 buffers in a row (4.9 ns), which the repairs had put along the
  net's Steiner tree one slew fix after the other.

Trials
------

Each trial ran the engine's placement and clock tree stages of acf4c7d on the
same floorplan and netlist, then a global route with the route stage's
repairs, four threads each, and was judged there: slow corner, nominal wires,
the figures of the flow's own timer (not sign-off's). Congestion is the
share of the die whose demand exceeds what detailed routing can fill, the
tracks over 115% of capacity, the gcell edges with more wires than free
tracks and the worst gcell.

.. list-table::
   :header-rows: 1

   * - trial
     - GHASH
     - round units
     - reset and scan enable
     - placed WNS / TNS (ns)
     - after the tree
     - global route
     - congestion
   * - stage scripts of acf4c7d
     - free
     - free
     - repairs' chains
     - -0.379 / -15.9
     - -0.508 / -36.7
     - -2.156 / -115.2
     - 15%, 4,747 tracks, 0 edges, 144%
   * - trees
     - free
     - free
     - trees
     - -0.291 / -16.9
     - -0.490 / -31.2
     - -1.862 / -65.3
     - 15%, 5,168 tracks, 0 edges, 143%
   * - GHASH north
     - between the columns, under the north edge
     - free
     - trees
     - -0.151 / -2.7
     - -0.255 / -11.3
     - -0.442 / -4.4
     - 20%, 5,895 tracks, 27 edges, 153%
   * - GHASH south
     - between the columns, on the south edge
     - free
     - trees
     - +0.452 / 0
     - +0.284 / 0
     - -0.716 / -28.6
     - 21%, 30,948 tracks, 50 edges, 172%
   * - GHASH south, units held
     - between the columns, on the south edge
     - each in its channel
     - trees
     - -0.341 / -14.8
     - -0.512 / -28.0
     - -0.759 / -52.6
     - 23%, 6,934 tracks, 64 edges, 169%
   * - GHASH north, units held
     - between the columns, under the north edge
     - each in its channel
     - trees
     - -0.448 / -22.9
     - -0.625 / -37.9
     - -0.344 / -14.8
     - 21%, 4,104 tracks, 0 edges, 138%

The trees alone cured recovery (+1.7 ns at placement, where the chain had
+0.3 ns) and changed setup little. GHASH in the south took its worst paths
out at placement, but its block then shared the south edge with the ring's
units, and the global route was crowded past what detailed routing closes.
Under the north edge GHASH sits by its own ports, and its worst paths at
global route went to the ring and the store, 0.3 to 0.4 ns short.

Full flows
----------

Both northern trials were taken into the full flow. With the units held in
their channels, the flow's own global route had 11,961 tracks over 115% at
the corner where GHASH's block meets the units' channels, and detailed
routing still had 9,856 violations after 18 minutes; it was stopped there.
The flow keeps GHASH's region alone. Each later change answers a miss of the
sign-off run before it; all ran at six threads on the same floorplan.

.. list-table::
   :header-rows: 1

   * - flow
     - flow's last setup
     - sign-off setup
     - recovery
     - other misses
   * - 3a07132 (before)
     - -0.590 ns
     - -0.969 ns, 596 ends, TNS -181 ns
     - -0.379 ns
     - 2 slews 2.55 ns, 1 load 307.7 fF
   * - cf7b904: GHASH's region, port trees (leaves of 16 and 24)
     - -0.177 ns
     - -0.733 ns, 292 ends, TNS -53.0 ns
     - +1.745 ns
     - 256 tree outputs over the fanout limit of 8; one net of six loads on
       1 pF of wire, 4.45 ns of slew in shift; 5 loads up to 3% over
   * - 59d9a05: leaves of 8, no unbuffered wire over 1 mm before routing
     - -0.243 ns
     - -1.011 ns, 223 ends, TNS -36.7 ns
     - -0.063 ns
     - 3 slews 2.80 ns, 3 loads up to 621.8 fF; one port register 0.555 ns
       off the mean (run stopped before drc, lvs and ir)
   * - 86b5717: routed repairs on the maximum RC
     - -0.404 ns
     - -0.493 ns, 156 ends, TNS -20.0 ns
     - -0.052 ns
     - 2 slews 2.807 ns; one port register 0.554 ns off the mean; drc, lvs,
       ir, mutants, gate-level runs and the rest pass
   * - the same, skew held to 0.4 ns
     - -0.539 ns
     - not run
     -
     -
   * - d72f6e5: leaves within 150 um, nets held to 0.5 pF in the ECO
     - -0.536 ns
     - not run
     -
     -
   * - 1c4b441: the same, skew held to 0.9 ns
     - -0.453 ns
     - see runs/signoff_whole.rst
     -
     -

Read from these runs:

- The flow's last figure and sign-off's drew apart by 0.56 to 0.77 ns while
  the routed repairs read the nominal extraction. Read on a copy of the rules
  with the capacitances scaled by 1.12 (sign-off's maximum RC), the flow's
  figure came within 0.09 ns of sign-off's, and the repairs then closed more:
  sign-off's setup went from -1.011 to -0.493 ns on the same placement.
- The failing paths left GHASH. They now run across the die between the
  banks of both columns and the units that serve them all: the scheduler's
  wave registers to the banks' addresses and the store's write word, the
  banks' read registers to the rotator and to the round units, and round unit
  to round unit.
- The recovery miss of 86b5717 lay on one reset leaf of eight sparse pins on
  669 fF of wire, which sign-off read 1.56 ns through its buffer where the
  flow read 0.99 ns. Leaves are now held within 150 um.
- Holding the scheduler, rotator and window in a region of their own under
  GHASH's (65% fill) took setup after the clock tree to -0.055 ns, but the
  global route had 35% of the die over capacity and 7,140 gcell edges short,
  and detailed routing stood at 900,000 violations; holding the scheduler
  and window alone left 25,007 tracks over 115% and 217,446 violations at
  its third pass. Both were stopped.
