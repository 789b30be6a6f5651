Flow on the RTL of the first integration
========================================

The whole flow ran from ``make layout`` on the RTL as it stood at the first
integration, at both levels, in 6 minutes on six threads. The engine had grown
to 142,158 cells (14,922 registers) and the framer's CRC had been reworked,
which took the top down to 35,009 cells. Figures are at the slow corner, from
each stage's own session.

.. list-table::
   :header-rows: 1

   * - level
     - placement WNS
     - tree WNS
     - routed WNS
     - routed hold
     - router violations
     - antenna
   * - ide_engine
     - -1.215 ns
     - +0.052 ns
     - +0.055 ns
     - +0.101 ns
     - 0
     - 0
   * - ide_tx
     - +0.404 ns
     - +0.869 ns
     - +0.964 ns
     - +0.108 ns
     - 0
     - 0

The engine misses its placement target of -0.4 ns on one kind of path, from
the ring's round counter to the banks' enables, which the repairs after the
tree close:

.. code-block:: text

   -1.215  u_ring.stage_round[6][2] -> u_store.g_bank[8] (enable)   57 stages
   -1.154  u_ring.stage_round[6][2] -> u_store.g_bank[8]            53 stages
   -1.136  u_ring.stage_round[6][2] -> u_store.g_bank[4]            55 stages

The bank requests are decoded from the ring's state in the same cycle that
they reach the macros, across the engine from its centre to both columns. A
register stage between the decode and the banks' enable and write pins
would take these paths off the critical list.

The top's worst placed paths are the payload queue's reads into the
register beside it (+0.404 ns, the macro's 6.5 ns clock to output), and after
routing the ``ll_ready`` input into the egress data registers (+0.964 ns).

A fresh session on the routed databases, with the same constraints and
extraction rules, reads hold at the banks' and queues' data inputs at the
slow corner as -0.513 ns (engine) and -0.349 ns (top), where the routing
session reads +0.101 ns and +0.108 ns. The macros ask for 1.04 ns of hold at
their data pins at the slow corner. Sign-off's own extraction read the
engine's hold as +0.107 ns, so the routing session is right and the final
stage's figure is not to be trusted; the cause was not found.

Later engine RTL
----------------

A later engine RTL (144,296 cells) brought a new worst path, from GHASH's
input FIFO read pointer through the FIFO's read mux and the digit selection
into the multiplier's operand registers:

.. code-block:: text

   placement  -2.196  u_ghash.u_fifo.read_pointer[0] -> u_ghash.multiply_operand[63]   72 stages
   placement  -2.057  u_ghash.u_fifo.read_pointer[0] -> u_ghash.multiply_operand[84]   73 stages
   routed     -1.282  u_ghash.u_fifo.read_pointer[0] -> u_ghash.multiply_operand[84]   83 stages
   routed     -1.257  u_ghash.u_fifo.read_pointer[0] -> u_ghash.u_lengths.mask[92]     77 stages

The FIFO's output should be registered before the operand is chosen from it;
no layout setting recovers 72 stages at 8 ns.

The RTL after it (143,393 cells) reached -5.48 ns at placement on the same
kind of path, now 99 stages into ``u_ghash.resolve_count`` and the lengths
unit, and its netlist holds a combinational loop through ``u_ghash.step``
(``take_block``, ``issue_take``, ``leave``, ``direct`` and ``current_valid``
in ``ghash_core``), which fails the early sign-off's ``constrained`` check.
