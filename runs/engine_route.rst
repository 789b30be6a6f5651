Engine detailed routing
=======================

The engine's first detailed route left 235 violations after seven rounds
and 36 minutes, and the router stopped because the count no longer fell:

.. code-block:: text

   Violations left: 123 Short on Metal5, 38 Short on Metal2, 24 Metal Spacing on Metal4,
   18 Short on Metal4, 14 Short on Metal3, 8 Metal Spacing on Metal2, ...
   [WARNING DRT-9910] 235 violations are left after 7 rounds; this call does not close the route.

Of the 235, 198 lay within 200 um of one spot: the inner mouths of the west
column's channels for round units 1 and 2, next to the corners of banks 2, 9
and 10. The placer had filled the rows right up to the banks' pin edges, and
each bank's read data, address and write data leave along that edge, so the
router had no room to reach the pins where the channel's nets also crowd out
of its mouth.

A placement blockage two rows high (7.56 um) now runs along every bank's pin
edge. It costs 0.18 mm2 of rows, about 4% of the engine's core.

.. list-table::
   :header-rows: 1

   * - figure
     - rows up to the pins
     - 7.56 um strip at the pins
   * - violations after detailed routing
     - 235
     - 0
   * - detailed routing time (6 threads)
     - 36 min
     - 6 min
   * - placement WNS, slow corner
     - +0.43 ns
     - -0.53 ns
   * - WNS after the clock tree
     - +0.08 ns
     - +0.27 ns (+0.22 ns with slew repair)
   * - WNS after routing, extracted, slow corner
     - not extracted (shorts)
     - -1.67 ns, then +0.055 ns with the repairs below
   * - hold after routing
     -
     - +0.041 ns

The placement figure moved on two GHASH endpoints (``multiply_high`` to
``y_value[70]`` and ``partial[70]``, 29 stages), which placement happens to
put apart from run to run. After routing, the same digit multiply failed by
1.67 ns on extracted wires: the operand registers of the 64 x 128 multiply
each drive 128 gates, and timing repair at global route had left inverter
chains of sg13g2_inv_1 on them (0.31 pF at 1.9 ns slew). Slew and
capacitance are now repaired after the clock tree and at global route as
well, and slew, capacitance, setup and hold once more on the extracted wires
after detailed routing. The route then closed with no violation and a WNS of
+0.055 ns at the slow corner.
