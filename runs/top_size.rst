Top size after RTL freeze
=========================

The whole sign-off runs failed the top's size check: 33,756 logic cells on
bdc51e5 against the 25,500 that the check allows (1.5 times the planned
17,000). The size check on the frozen RTL (6e4b5fd) read 33,751. The RTL of the
top was changed for that report; the engine's RTL was not touched.

Cause
-----

Nearly every register array of the top held its value through a hold mux,
which the cell library builds as an a22oi and an inverter, so an array written
one row at a time cost about three cells a bit. The flat top had 9,375 a22oi
and 7,752 inv_1 cells. The slot table's 24 x (64 + 32) registers had two 96-bit
24-to-1 read ports and a three-way source mux in front of every counter bit.

Changes
-------

Each step kept the bench's twelve runs passing and was measured with
``signoff run signoff/ide_tx.toml --only size``.

.. list-table::
   :header-rows: 1

   * - step
     - logic cells
     - synthesis estimate, worst slack
   * - frozen RTL (6e4b5fd)
     - 33,751
     - -0.124 ns
   * - slot table: one read port shared in time by a window start, a prep and
       the counter readback; one counter write value with per-slot enables
     - 32,513
     - -0.026 ns
   * - keystream buffer in even and odd banks; late selects after the sums in
       the keystream, PCRC and egress run counts
     - 32,393
     -
   * - slot table rows, ingress entries and egress beats behind row clock
       gates
     - 25,988
     - -0.029 ns
   * - egress run list, register words and keystream words behind row clock
       gates; the slot read port takes the prep's one-hot select
     - 23,588
     - -0.070 ns

A row gate is the ``clock_gate`` wrapper (the kit's scan clock gate), with the
row's write enable as its enable and ``test_mode`` as its test enable, as for
the engine's gate. The top had 120 of them then (104 once the register words went back, below). Bits that a second writer also
changes (the egress queue's hold flag and the prefix's M and P bits) stay in
enabled registers.

Cells by unit, from ``make build/synth/ide_tx/counts/cells.csv`` (buffers and
inverters included, so the totals are above the check's figure):

.. list-table::
   :header-rows: 1

   * - unit
     - frozen RTL
     - after
   * - framer
     - 27,743
     - 18,370
   * - egress queues
     - 6,250
     - 5,081
   * - register file
     - 2,030
     - 1,030
   * - register port, clamps, sequencer, synchronizers, gate, glue
     - 793
     - 747
   * - total
     - 36,816
     - 25,228

Results on 0c5696b
------------------

The size check passes (23,588 logic cells). The bench, coverage and the top's
mutant bars (28 of 30 over all modules, 15 of 20 in control) pass in sign-off
runs of the RTL of 2176478, which 0c5696b merges unchanged.

The top's flow on 0c5696b, with the engine's layout of e7052dc (whose RTL is
the same), routed with 0 router violations: placement WNS +0.472 ns, tree
+1.033 ns, routed +1.028 ns, hold +0.211 ns. A sign-off run of that layout
with ``--only size,structure,crossings,placement,antenna,parasitics,slack,
clocks,electrical,sdc,constrained,exceptions,corners`` passed every item
(slack 66 of 66) but the two pending rows that the changes closed (size, and
the port buffers that the flow now keeps from repair):

.. code-block:: text

   FAIL  size         2 of 3 items passed
         fail pending/*: nothing fails under the pending row ide_tx:size: remove the row
   PASS  structure    6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   FAIL  electrical   28 of 29 items passed
         fail pending/*: nothing fails under the pending row ide_tx:electrical: remove the row
   PASS  slack        66 of 66 items passed

Both rows were removed. The whole sign-off of the top on this RTL is recorded
with the whole runs.

Register words taken back
-------------------------

The engine's whole run on 3a07132 simulated its final netlist in the top's
bench from random start states, and the keys run failed with seed 1: the
first payload DW of stream 3's first window after a key load came out
d75ff050 for b4b89100. The RTL bench does the same with
``+verilator+rand+reset+2`` and seeds 1 and 5; the frozen RTL does not. Taking
back the commits one unit at a time showed the register file's row gates
(STREAM_CTRL, FIXED and the key staging words, the only gated rows with an
asynchronous reset) as the cause, and with them taken back every run passes
from zero and from seeds 1 to 12 (ba4843e). The cause inside the gated rows
was not found. The register file holds its words through a mux again, about
1,000 cells more.

The sign-off's RTL check then read each row-gated array as one memory with a
write port on every row clock, which no memory mapping takes. Each row now
holds its register inside the generate block and drives the array by
continuous assignment (2172d45). The whole run of the top on 2172d45 counts
24,676 logic cells and passes every check but the engine's levels.
