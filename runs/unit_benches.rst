Unit benches
============

Six benches in ``tb/unit`` test single units against the specification and the
interface, with stand-ins for the units around them. ``make unit`` builds each
with Verilator in its own folder under ``build/unit`` from the RTL files of
``designs/ide_tx.json`` and the kit's SRAM and cell models, runs it from the
project's root and prints one line per bench. A bench passes when it exits 0
with ``BENCH PASS`` and no ``BENCH FAIL``. A bench that fails, hangs past its
watchdog or the target's timeout, or does not build fails the target, and so
does a missing simulator. ``make ci`` runs ``unit`` first.

Benches
-------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - bench
     - checks
   * - ``aes_key_expand_tb``
     - round keys 0, 1, 2, 7 and 14 of FIPS 197 appendix A.3 and round key 14
       of appendix C.3, in index order at least 2 cycles apart, ``busy`` from
       the start until the cycle after round key 14, and a restart in
       mid-expansion
   * - ``aes_round_tb``
     - every S-box entry against the inverse and affine map, rounds 1 and 14
       of FIPS 197 appendix C.3, and the whole AES-256 cipher of C.3 on the
       expanded key
   * - ``engine_tb``
     - ``ide_engine`` driven at its ports as the framer drives it: every
       ``ks_data`` DW and every ``gh_tag`` against a behavioural AES-256 and
       GHASH, ``ks_open_ready`` and ``ks_avail`` timing, windows on two
       streams and on one, speculative TLPs, a long window, key loads that
       touch no other slot, and ``eng_idle``
   * - ``framer_tb``
     - ``ide_framer`` with stand-ins for the engine and egress: prefix,
       ciphertext, PCRC, MAC position, GHASH input words with speculative
       prefixes and their resolutions, IV per window, the port rules of the
       engine interface, window decisions, drops and their counts, key
       command causes, egress busy (at least 99%), MAC latency (at most 12
       cycles) and the isolation cut at 60 offsets
   * - ``ghash_core_tb``
     - tags of the cases in ``tests/cases/ghash_cases.hex`` (AES-GCM vectors
       and multi-TLP windows) at full rate and with input gaps, digit steps
       against the budget of 37 and 36, each tag at most 4 cycles after its
       last digit step, resolutions of speculative TLPs early and late, and
       ``idle`` after the last tag
   * - ``topinfra_tb``
     - register port and register file (map, access rules, KEY_STATUS, the
       POWER sticky bit), each reset in every part of an access and an
       access in the first cycle after it, reset pulses far below the
       minimum, power sequencer order up and down and in test mode, clamps,
       and the egress queues (bypass with the link ready, spill, full-rate
       drain, full queues and run list, ``eg_backlog``, tx_clk reset in
       mid-traffic)

Results
-------

Measured with ``make unit`` (4 threads) on 67da92d, whose RTL is that of
2b78f87. Build times include Verilator's conversion and the C++ compile.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 20 20

   * - bench
     - 2b78f87, as found
     - 67da92d
     - build
     - run
   * - ``aes_key_expand_tb``
     - pass
     - pass
     - 5.5 s
     - 0.0 s
   * - ``aes_round_tb``
     - pass
     - pass
     - 6.0 s
     - 0.0 s
   * - ``engine_tb``
     - pass
     - pass
     - 129.7 s
     - 0.5 s
   * - ``framer_tb``
     - pass (fail in four states)
     - pass
     - 14.6 s
     - 0.5 s
   * - ``ghash_core_tb``
     - pass
     - pass
     - 10.3 s
     - 0.5 s
   * - ``topinfra_tb``
     - fail, 6281 errors
     - pass
     - 9.3 s
     - 1.1 s

The whole target took 2 min 59 s. The engine bench's C++ is large (fifteen
64x64 bank models and the ring), and at the compiler's default optimization it
took 11 min 46 s to build on one thread. The runs take a second or less, so
the target compiles without optimization. The bench figures match those of
the specification: egress busy 100.00% and MAC latency at most 11 cycles in
``framer_tb``, 37 and 36 digit steps in ``ghash_core_tb``, and power-up steps
of 3 to 4, 6 to 7, 8 to 9 and 9 to 10 cycles in ``topinfra_tb``.

Every bench of 67da92d also passes in the four-state simulator (seed 1).

Causes and changes
------------------

Both failures came from RTL changes made after the benches were written. No
check was removed or loosened, and the RTL is unchanged.

**Row clock gates.** Rows of the top's register arrays that are written whole
take their clock through gates whose test enable is ``test_mode``
(Specification, Clocking). ``ide_framer`` and ``egress_queue`` gained a
``test_mode`` port for them, which ``framer_tb`` and ``topinfra_tb`` left
open. Verilator reads an open input as 0, so the benches passed there, but in
four states the gates' clocks were unknown. ``framer_tb`` then failed from
cycle 131 on ("ks_start does not match the latest prep", then payload words
and GHASH input), with 3434 failure lines. ``topinfra_tb`` sent an unknown
egress beat, never drained and ended on its watchdog. Both benches now tie
``test_mode`` low, and with that change alone the old ``framer_tb`` passes in
four states.

**Backlog count.** The egress queue counts a beat in ``eg_backlog`` from the
cycle after it takes it (Specification, Egress queues and throttle), so that
``fo_valid`` can follow the tag late. ``topinfra_tb`` expected the beat in the
count in the first cycle after the take and reported 6281 mismatches of one
beat (``eg_backlog 3, expected 4``). The bench now leaves out the beat taken at
the last clock edge. A copy of ``egress_queue.sv`` outside the checkout with
the old count (``accept`` for ``accepted`` in the increment) fails the
changed check with 11416 mismatches.

**First take.** ``framer_tb`` built the framer with ``TAKE_DELAY = 3`` and
its engine stand-in refused any take within 3 cycles of ``ks_start``. The
framer is now built as ``ide_tx`` builds it, and the stand-in keeps the rule
of the interface (Ports of ide_engine): the first take comes 1 or more cycles
after ``ks_start``, and until ``ks_avail`` accounts for the start, 3 cycles
after it, the takes total at most 8 DWs. The busy limit is the
specification's 99%.

**Ready to start.** The stand-in now raises ``ks_open_ready`` 14 cycles after
a prep (block 0 granted 2 cycles after it, the bit 12 cycles after that, as
Preps gives) instead of 2, and checks that ``ks_start`` comes 2 or more
cycles after the bit is first seen (Ports of ide_engine). A copy of
``framer_prep.sv`` that uses ``ks_open_ready`` without its register fails
this check 72 times, and passed the bench before the change.

``framer_tb``, ``topinfra_tb`` and ``engine_tb`` printed ``BENCH FAIL`` but
exited 0. They now end with ``$fatal`` on a failure and on the watchdog, as
the other three did.

Failure of the target
---------------------

The target was run once with two bad inputs, each through a plusarg that its
bench reads: ``+corrupt``, which makes ``framer_tb`` expect a PCRC word with
one bit changed, and ``+cases`` naming a copy of the GHASH cases outside the
checkout with one bit of the first MAC changed.

.. code-block:: text

   make unit UNIT_ARGS_framer_tb=+corrupt UNIT_ARGS_ghash_core_tb=+cases=BAD/ghash_cases_mac_bit.hex
   unit framer_tb: FAIL (exit 1, build/unit/framer_tb/run.log) build 13.3 s, run 0.5 s
   unit ghash_core_tb: FAIL (exit 1, build/unit/ghash_core_tb/run.log) build 11.9 s, run 0.4 s
   unit benches: 2 of 6 failed
   BENCH FAIL cycle 138: pcrc word
   BENCH FAIL window 0 (case 0): tag 8fc8952c73135f5dd0bdbede, expected 8fc8952d73135f5dd0bdbede

With the simulator missing (``VERILATOR`` naming no file) every bench fails
with no build and the target exits with an error.

RTL findings
------------

None. Every check that the specification supports passes on the RTL of
2b78f87.

Not checked
-----------

The benches ran once each, with their fixed seeds, in Verilator, and once in
the four-state simulator. The 8-DW limit on takes before ``ks_avail`` counts
a window is checked but cannot bind, because the framer takes at most 4 DWs in
those two cycles.
