Size at R = 4
=============

Both levels were synthesized at full size on the RTL of fb6283b (R = 4) and, for comparison, on
the RTL of c3add33 (R = 7, the layouts of the last whole sign-off). The counts by unit come from
the build that keeps every module of 200 gates or more (``make counts``), so their totals differ
from the flat builds by about 1%. The flat build of the engine at R = 4 has 138,979 cells, 17,179
of them registers, and that of the top 26,356.

.. list-table:: Cells by unit, engine
   :header-rows: 1

   * - unit
     - R = 7
     - R = 4
     - registers at R = 4
   * - GHASH
     - 39,709
     - 39,665
     - 2,841
   * - ring
     - 56,075
     - 35,927
     - 2,656
   * - prep table
     - 23,136
     - 22,805
     - 4,639
   * - opening store
     - 16,053
     - 15,965
     - 2,628
   * - rotator
     - 10,871
     - 10,604
     - 2,014
   * - window
     - 4,785
     - 5,794
     - 1,010
   * - key loader
     - 3,406
     - 3,401
     - 415
   * - port registers and glue
     - 2,104
     - 2,285
     - 626
   * - scheduler
     - 1,208
     - 1,186
     - 350
   * - total
     - 157,347
     - 137,632
     - 17,179

.. list-table:: Cells by unit, top (own logic)
   :header-rows: 1

   * - unit
     - R = 7
     - R = 4
   * - framer
     - 18,299
     - 18,735
   * - egress queues
     - 5,086
     - 5,039
   * - register file
     - 2,036
     - 2,013
   * - register port, clamps, sequencer, resets and glue
     - 779
     - 764
   * - total
     - 26,200
     - 26,551

Three round units fewer save 20,148 cells, about 6,700 a unit, less than the 8,100 of the first
synthesis because each unit now selects among three or four round keys instead of two. The top
grows by 351 cells with the framer's keystream credit, which holds a beat at ingress until its
keystream is taken.

Against the planned sizes (about 112,000 for the engine and 25,000 for the top, 137,000 in all,
next to the requirements' 105,000) the engine is 25,600 cells over and the top 1,500. The plan
took the first synthesis's figures for the units other than the ring and GHASH (about 41,700
cells). They now count 62,040, and the prep table makes most of the difference: it grew from
8,317 cells at the first synthesis to 22,805, because blocks 0 and 1 of each of the twelve
openings are kept in registers (3,072 bits with their write and read selection), so that a
window's first takes do not wait for a bank that a round-key reload holds. The opening store's
write queue (ten 128-bit entries with their row match for reads), the window's early-block
handling and the look-ahead of the need add the rest. Nothing is padded and no function is cut.
The sign-off size check allows 225,000 cells for the engine and 49,500 for the top (1.5 times the
limits of 150,000 and 33,000).
