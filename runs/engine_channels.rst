Engine bank channels
====================

In the first engine floorplan the two bank columns stood against the west
and east edges of the core. Each round unit's channel between its two banks
was then open at one end only, and global routing stopped:

.. code-block:: text

   [WARNING GRT-1285] 1038 nets must cross the edge of the area from (2131.2, 417.6)
   to (2915.0, 655.2) um, but at these settings the router counts 604 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

All the nets of a round unit (state in and out, two round-key words, the
ring's control) enter its channel through the one open end, which has 221 um
of Metal3 and Metal5 tracks. The banks block Metal1 to Metal4, and the
Metal5 grid takes a fifth of what is left over them.

The columns were moved 151 um in from the core's edges, so that each channel
opens at both ends and the placer can put logic on the outer side as well.
Metal3's global routing adjustment went from 0.5 to 0.3.

.. list-table::
   :header-rows: 1

   * - figure
     - columns at the edges
     - columns inset
   * - die over capacity at global route
     - 14%, up to 215%
     - 12% over 115%, up to 144%
   * - global route
     - stopped (GRT-0116)
     - completes
   * - placement WNS, slow corner
     - -3.39 ns
     - +0.43 ns
   * - WNS after the clock tree
     - -0.33 ns
     - +0.08 ns

The placement figures of the first floorplan include a path through a
single a221oi_1 that drove a 150 fF wire (2.3 ns), which the second
placement did not repeat, so part of that gain is the placer's and not the
floorplan's.
