First whole sign-off of the engine
==================================

The sign-off command ran whole on ``ide_engine`` (configuration
``signoff/ide_engine.toml``, six cores) on a clean checkout of commit 475c774,
after the CI flow of that checkout had routed and streamed both levels. The
RTL of that commit predates the keystream prefetch and the isolation fix.

.. code-block:: text

   PASS  design, size, crossings, placement, grid, antenna, macros, parasitics,
         electrical, slack (42 of 42), corners, exceptions, constrained, clocks,
         sdc, routing, lvs (10 of 10)
   FAIL  structure    unread_input: test_mode; drivers: scan_out[0]
   FAIL  equiv        3 of 14853 registers' next states differ from the synthesised
                      netlist: u_ring.entry_held_block[16], [18], [23]
   FAIL  rtl          the same 3 registers; 79 of 4170 macro inputs undecided
   FAIL  gatesim      the runs that fail on the RTL fail on both netlists
   OPEN  bench        workload, latency, one_stream, headers3 and isolation
   ERROR coverage, mutants, power, ir   need every run (or the workload) to pass

.. list-table:: Sign-off slack of the routed engine (worst path of each report)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func_on
     - slow 1.08 V 125 C
     - +0.347 ns
     - +0.445 ns
   * - func_on
     - fast 1.32 V -40 C
     - +3.012 ns
     - +0.139 ns
   * - scan_shift
     - slow
     - +31.387 ns
     - +0.445 ns
   * - scan_shift
     - fast
     - +34.052 ns
     - +0.139 ns

Diagnosis and what follows:

* The engine's ``test_mode`` port drives nothing inside the partition. The
  engine reset arrives already bypassed in test mode from the top, so the
  port is now listed under ``[[allow]]`` in the engine's configuration with
  that reason.
* ``scan_out[0]`` of the engine keeps the tie that synthesis drove it from,
  beside the stitched chain's last flop. The scan stitching must take the
  old driver off the net when it hangs the port on the chain.
* The three ``u_ring.entry_held_block`` bits differ between the synthesized
  and final netlists, while the project's own two-step equivalence proof
  (synthesis to layout) passed on a snapshot of the same RTL. The difference
  has not been traced yet.
* Power and IR drop could not run, because the workload run failed on its
  latency bound. The bench now leaves the workload's figures to the goals
  check, so the next whole run measures them.

DRC of the engine's GDS was still running when this record was written.
