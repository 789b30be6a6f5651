First placement
===============

Both levels were placed at full size from the first synthesis, with scan
flops swapped in, chains stitched, port buffers and placement repair. Slack
is read at the slow corner (1.08 V, 125 C) with 5% derates, the clock
uncertainty of the specification and ideal clocks.

.. list-table::
   :header-rows: 1

   * - level
     - WNS
     - TNS
     - target
     - utilization
   * - ide_engine
     - +0.431 ns
     - 0
     - -0.4 ns
     - 69.2%
   * - ide_tx
     - -0.901 ns
     - -77.6 ns
     - -0.4 ns
     - 71.3% of the band

Engine
------

The engine meets its target. Its worst paths run through GHASH's length
registers and from the port register of ``ks_sub`` to the banks' enables:

.. code-block:: text

   +0.431  u_ghash.queue_read        -> u_ghash.u_lengths.mask[74]       23 stages
   +0.581  ks_sub_q[0]               -> u_scheduler.lead_iv[1][69]       45 stages
   +0.603  ks_sub_q[0]               -> u_store.g_bank[13] (A_MEN)       54 stages
   +0.615  u_ghash.u_fifo.read_pointer[2] -> u_ghash.issue_a_length[18] 38 stages

The path from ``ks_sub_q`` to every bank's enable has about 50 stages, and
it crosses from the engine's centre to the banks at both columns. With the
tree in, it was the engine's worst path at -0.33 ns in the first floorplan.
The store's request decode should get a register stage before the bank
enables.

Top
---

The top misses its target on two kinds of path, both into the framer's CRC
register, which folds a whole 64-bit beat in one cycle behind the ingress
FIFO's read mux:

.. code-block:: text

   -0.901  tl_substream[1] (3.2 ns input delay) -> framer.u_format.crc[22]   39 stages
   -0.870  tl_substream[1]                      -> framer.u_format.crc[15]   37 stages
   -0.620  framer.u_ingress.read_pointer[0]     -> framer.u_format.crc[22]   about 40 stages
   -0.560  framer.u_ingress.read_pointer[0]     -> framer.u_format.crc[20]

An ingress port reaches the CRC through decode logic without a register, so
only 8.0 - 3.2 - 0.24 = 4.56 ns remain for 39 stages. The framer should
register the ``tl_`` inputs before any decode, and split the CRC update over
two cycles (or take the payload lanes from a register rather than from the
FIFO's read mux). Every other top path meets with 0.57 ns or more; the
register port's crossings meet their 8 ns bounds with 7.8 ns to spare.

After the clock tree, which balances the top's registers to the engine's
1.34 ns internal latency, the top's worst path is -1.10 ns, on the same
endpoints.

Not checked: scan shift and the engine-off mode were not timed in layout,
only by the early sign-off run on the placed DEF; hold was not repaired in
either of them.
