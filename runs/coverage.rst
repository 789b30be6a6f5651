Coverage of the top level
=========================

The coverage check of ``signoff/ide_tx.toml`` passed on the whole run of
3dea05d, but its list of lines and branches that no run reached held 28
items at the top level. Each was traced to the stimulus that reaches it. Where
one exists, a run of the top-level testbench was extended until it reaches the
item and checks its effect against the specification. Where none exists, the
reason is given below. No coverage exclusion was added, and the RTL was not
changed.

Changes to the runs
-------------------

* ``power_cycle`` cuts a power-up short five times by dropping ``pwr_good``
  1 to 5 cycles after it rose, and five times by raising ``pwr_iso_en`` again
  1 to 5 cycles after it fell. A counting copy of the RTL saw 4 of the trials
  end in the sequencer's clock step and 6 in its reset release step. Each
  time the run checks that POWER reads the engine off, that an IDE TLP sent
  then is counted in DROP_POWER and that a key load is refused with cause 3.
  Power-up completes afterwards, and keys reload with their counts.
* ``isolation`` stops egress and sends five short TLPs on a stream with
  N = 8. Once two or three of them are taken, the backlog band holds at the
  port the first beat of the next, which the look-ahead has joined to the
  open window. Isolation then finds the window open with no TLP in flight.
  The run checks that the window is left open (no TLP with M set, none
  aborted), that the slot's count-valid clears and POWER bit 2 sets, that
  the held TLP is dropped and counted, and that a continuing load is then
  refused with cause 2.

The new checks were seen to fail on copies of the RTL outside the
checkout. With the sequencer's return to off removed, the first trial gave
"POWER after power-up cut, trial 0: register 1f reads 00000001, expected
00000000". With the admission cut removed, the isolation part gave
"COUNT_VALID: register 1b reads 00000015, expected 00000014".

Items of the whole run of 3dea05d
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - place
     - item
     - answer
   * - ``power_sequencer.sv:66``
     - ``if (!wake)`` in the clock step
     - Reached by ``power_cycle`` (power-up cut short, 4 of its 10
       trials). Checked with POWER, DROP_POWER and the refusal cause of a
       key load.
   * - ``power_sequencer.sv:76``
     - ``if (!wake)`` in the reset release step
     - Reached by ``power_cycle`` (the other 6 trials), with the same
       checks.
   * - ``ide_framer.sv:448``
     - ``if (admit_cut)``
     - Reached by ``isolation`` (successor held at the port). Checked with
       COUNT_VALID, POWER bit 2, the receiver's window check and the drop
       counters.
   * - ``framer_format.sv:137``
     - ``decided ? decided_m`` of ``m_now``, then arm
     - Not reached, and no legal input found. It needs a short TLP's first
       beat still waiting at the head of the ingress buffer after its close
       decision was made there. That decision needs the TLP's end beat in
       the buffer and the beat after it on ``tl_``, which the first-beat
       decode hold puts at least two cycles after the first beat entered
       the buffer, and the beat must then wait once more. A first beat holds
       no keystream or PCRC lane, so it waits only for the beats ahead of
       it, for the framer's 8-beat egress queue or for ``gh_afull``. The
       beats ahead of it wait for keystream at most two cycles in any run,
       less than the TLP's own beats and decode hold take to arrive. The
       throttle admits a first beat only while the backlog, which counts
       every beat from the ingress buffer to ``ll_``, is at most 6, so at
       most 6 beats and the prefix-shift beat of the TLP in progress can be
       ahead of it, and the queue does not fill. The GHASH budget
       (Throughput) keeps pace with the traffic that the band admits, so
       ``gh_afull`` is not expected either. A copy of the RTL with counters
       saw no first beat waiting at the head and no ``gh_afull`` in the
       twelve runs, nor in trials with egress ready in one cycle of every 2
       to 12, windows of short TLPs on two to six sub-streams, and key loads
       under traffic. Isolation makes the decision at once, but the beat
       then leaves in the same cycle.
   * - ``framer_slots.sv:151``
     - ``rise_timer == 3'd7``, the wait for ``key_busy`` timing out
     - No legal input. A load is accepted only while the engine is on, and
       the engine raises ``key_busy`` in the cycle after its input register
       takes ``key_load``, so the framer sees it with ``rise_timer`` at 2.
       Isolation or the engine going off returns the state to idle before
       the timer can run out.
   * - ``framer_slots.sv:162``
     - ``default`` of the load state
     - No legal input. The state register is written only with its three
       named codes, so the fourth code of its two bits never occurs.
   * - ``framer_slots.sv:240``
     - counter one below all ones
     - No legal input. A new-key load sets the counter to 1, a continuing
       load keeps it, ``tx_rst_n`` clears it, and otherwise it only grows by
       one per window (or returns to its start value when a window is
       withdrawn). No register writes it. 2^64 - 3 windows of at least 4
       cycles take about 19,000 years at 125 MHz.
   * - ``reset_sync.sv:22``
     - ``test_mode ? reset_in_n`` arm
     - No functional input. ``test_mode`` is low in the modes ``func_on``
       and ``func_off``, which the testbench covers. The arm is the scan
       mode's reset path, and the scan shift simulation runs it with
       ``test_mode`` high through every chain.
   * - ``ks_rotator.sv:95``
     - lane 1 taken alone
     - No input at the top. The framer forms ``ks_take`` from a count of
       words (11, 01 or 00), so lane 1 is never taken without lane 0. The
       engine's own bench takes the payload's lanes, 10 among them, and
       reaches the arm.
   * - ``ks_window.sv``: 239, 240, 241 (else), 280, 283 (elsif), 430
       (elsif), 432, 557 (if), 570, 571, 572 (then), 684, 687, 704, 711, 768
       (if), 705 (block)
     - start that matches no prep
     - No input at the top. The framer starts only windows whose prep it
       saw ready, so every start matches. The engine's own bench reaches
       every item in its ``unprepared`` run, where the engine reads 100% of
       lines.

Engine items
~~~~~~~~~~~~

The two GHASH fold selects below are reached by no run at either level, the
engine's own bench included; they are the only items of the engine level's
list (100% of lines, 99.8% of branches). Verilator's coverage data shows the
outer ``current_low`` arm of both lines taken, and the inner ``redo`` arm
never, since ``current_low`` is 0 whenever ``redo`` is set: the arm is missed
because no block is ever stepped again.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - place
     - item
     - answer
   * - ``ghash_core.sv:742``
     - ``redo ? block_fold_power`` of ``fold_power``, then arm
     - No legal input. The arm is taken only when a block whose high digit
       was stepped ahead of assembly must be stepped again: the block turns
       out to end the window, or it is a TLP's first block and its form
       differs from what header DW0's Fmt[0] promised. An early C step
       needs the C DWs left in the TLP, counted from the prefix's M bit and
       header DW0's Length, to reach past the block, so such a block is
       always followed by ciphertext and never holds the window's last DW
       (a speculative prefix shows M clear, which only undercounts). An
       early A step never meets a window's end, which is its PCRC, a C DW.
       A redo therefore needs a TLP whose Length, Fmt or M disagrees with
       the DWs it sends, which the specification excludes (TLP header). A
       trial copy of the engine's bench that set Fmt[0] on 3-DW headers
       reached the arm 13 times in ``windows`` and 27 times in
       ``unprepared``, and every tag was right.
   * - ``ghash_core.sv:743``
     - ``redo ? block_fold`` of ``fold_enable``, then arm
     - No legal input, for the same reason: the same select and condition as
       line 742, giving the fold enable kept from a block's first early
       step, used only when that block is stepped again.

Figures
-------

The last column comes from the whole sign-off run of the top level with the
benches of 45a8717 (runs/signoff_whole.rst, eighth round), the twelve runs'
time from the sign-off's own build of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - whole run of 3dea05d
     - whole run, benches of 45a8717
   * - lines
     - 98.4% (2613 of 2656)
     - 98.7% (2622 of 2656)
   * - branches
     - 98.1% (1430 of 1457)
     - 98.4% (1433 of 1457)
   * - items left at the top level
     - 28
     - 25
   * - mutants, all draw
     - 28 of 30
     - 28 of 30
   * - mutants, control draw
     - 18 of 20
     - 18 of 20
   * - twelve runs in Verilator
     - 14.1 s
     - 14.7 s

The 25 items left are those of the table above less the three that
``power_cycle`` and ``isolation`` now reach. The engine level's whole run
with the same benches reads 100% of lines and 99.8% of branches (902 of 904),
the two items left being the fold selects above. The survivors at the top
are those of the whole run of 3dea05d: all 16, all 18, control 90 and control
104 (Surviving mutants of the whole runs). The run times of the two columns
were taken under different machine load (the second at twelve threads).
