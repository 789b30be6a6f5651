First synthesis
===============

Both levels were synthesized at full size at the slow corner (1.08 V, 125 C)
with the functional constraints, registers kept as written and the engine a
black box at the top. The counts by unit come from a second build that keeps
every module of 200 gates or more, so they differ from the flat build by
about 1%.

.. list-table:: Cells by unit, engine (flat build 135,295 cells)
   :header-rows: 1

   * - unit
     - cells
     - registers
     - buffers and inverters
   * - ring (7 round units)
     - 56,439
     - 3,100
     - 10,201
   * - GHASH
     - 37,861
     - 2,873
     - 7,520
   * - opening store
     - 12,971
     - 2,384
     - 4,203
   * - rotator
     - 9,429
     - 1,820
     - 2,698
   * - prep table
     - 8,317
     - 1,540
     - 2,017
   * - key loader
     - 3,354
     - 415
     - 678
   * - window
     - 1,990
     - 408
     - 280
   * - port registers
     - 1,870
     - 623
     - 813
   * - scheduler
     - 1,309
     - 463
     - 255

.. list-table:: Cells by unit, top (flat build 40,441 cells)
   :header-rows: 1

   * - unit
     - cells
     - registers
     - buffers and inverters
   * - framer
     - 30,268
     - 4,861
     - 8,363
   * - egress queues
     - 6,226
     - 1,299
     - 1,667
   * - register file
     - 2,060
     - 474
     - 635
   * - register port
     - 407
     - 114
     - 143
   * - clamps
     - 184
     - 0
     - 0
   * - sequencer, synchronizers, clock gate
     - 68
     - 21
     - 6

Both levels are well over the plan. The engine has 135,295 cells against
about 92,000 planned (the size check allows 187,500 logic cells), with GHASH
at 37,861 where the plan expected a single digit multiplier and a narrow
lengths multiplier. The top has 40,441 cells against about 13,000 planned,
which is over the 25,500 that the size check allows for the top, and 30,268
of them are in the framer. The engine's cell area (1.80 mm2 beside 0.76 mm2
of banks) sets the outline, as the floorplan document derives.

The engine met 8 ns by the synthesis estimate with 0.20 ns to spare. The top
missed by 0.72 ns on paths from the ingress read pointer into the framer's
CRC registers.

Not checked: equivalence of either netlist with the RTL.

R stays at 7. The ring is 56,439 cells at R = 7, about 8,100 a unit, so R = 6
would bring the engine about 8,000 cells nearer the plan but gives one block
every ceil(14/6) = 3 cycles, two thirds of the two-cycle rate that 99% egress
busy needs (17 blocks and E_K(J0) in 37 cycles). The S-box is the 256-entry
table, 12 cells deep against 22 for a composite-field S-box, whose round was
estimated at 6.2 ns at the slow corner before wiring; the composite one would
save about 27,000 cells at R = 7 and stays the first choice if the size binds.
