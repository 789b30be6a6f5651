Setup margin for sign-off's extraction
======================================

The first sign-off timing of the routed engine (``--only slack,electrical``)
disagreed with the flow's own routed figures:

.. code-block:: text

   fail setup/func_on/slow_1p08V_125C: -0.45793 ns (at least 0), u_store.head[3]$_DFFE_PN0P_/Q
        to u_store.g_bank[1].u_bank.macro/A_DIN[47]; 147 of 30916 endpoints miss, by 16.15 ns in all
   fail recovery/func_on/slow_1p08V_125C: -0.034671 ns, eng_rst_n to u_ghash.spec_open$_DFFE_PN0P_/RESET_B
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[1], scan_out[2]
   figures: period_ns=8 setup_slack_ns=-0.45793 hold_slack_ns=0.10705

The flow had read +0.055 ns. Sign-off extracts the slow corner with the
maximum RC of the kit's rules, about 11% over the nominal wires that the flow
extracts and estimates. The scan outputs had lost their port buffers because
the ports were buffered before the chains were stitched, and stitching hangs
each port on its chain's last Q net.

Setup is now repaired with a margin of 0.3 ns after the tree and at global
route and 0.4 ns on the routed wires, hold with 0.1 ns, slew and capacitance
with 10% margins, and the ports are buffered after stitching.

.. list-table:: Engine, sign-off timing at every mode and corner
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup slack
     - -0.458 ns (147 endpoints)
     - +0.087 ns
   * - hold slack
     - +0.107 ns
     - +0.080 ns
   * - recovery
     - -0.035 ns (10 endpoints)
     - met
   * - port buffers
     - 2 scan outputs without
     - all buffered
   * - flow's own routed WNS
     - +0.055 ns
     - +0.419 ns

Still failing: the electrical check finds two pins over the slew limit at the
slow corner, both on one reset net in GHASH (``u_ghash.y_value[95]`` at
4.13 ns, against 2.51 ns, behind ``max_cap52902``). Hold at the macros'
data pins reads 0.5 ns low in a fresh session of the flow's final stage;
sign-off reads it met, as the routing session does.
