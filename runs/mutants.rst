Surviving mutants of the whole runs
===================================

The whole runs of 2172d45 passed both mutant bars, but left 7 survivors at
the engine and 5 at the top. Each was made again by hand in a copy of the RTL
outside the checkout and run against the bench. Where a specified behaviour
could see it, a run was added or extended until the copy failed and the real
RTL passed. Where none could, the reason is given below. The RTL was not
changed.

Changes to the benches
----------------------

* The engine has a bench of its own (``tb/ide_engine_tb.sv``), listed in
  ``signoff/ide_engine.toml`` as an extra bench, so that the engine's
  coverage and mutant checks run it beside the top's bench. It drives the
  engine's ports as the framer does, checks ``ks_data`` in every cycle and
  each ``gh_tag`` against the testbench's reference, and checks
  ``eng_idle`` against its definition in the interface, with the bounds that
  the specification derives (Verification plan). Its ``unprepared`` run
  starts windows with no matching prep, also while GHASH still holds two
  windows so that the start waits in the engine's start queue.
* The ``backpressure`` run adds 3-DW writes of 16 DWs on two streams in turn
  while egress takes one beat in twelve. Each write spills as three
  runs of even length while its first run drains, so several runs wait
  behind the head as the egress run list wraps through all 32 entries.

Verdicts
--------

.. list-table:: Engine (``signoff/ide_engine.toml``)
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - place
     - verdict
   * - all 2
     - ``ks_window.sv:246``, ``reach_words[6]`` stuck at 1 in the start
       cycle's ``current_reach``
     - Not observable. The term counts only in the cycle of ``ks_start``
       and only once GHASH's input has closed every earlier window, when
       ``reach_words`` is 0 and no header of the new window has arrived
       (its first GHASH beat comes 2 or more cycles after the start). A
       matched start then has at most 8 blocks injected, so ``wanted`` is
       already set, and an unmatched one asks for H first. The same blocks
       are asked for.
   * - all 11
     - ``ide_engine.sv:551``, ``eng_idle`` stuck at 0
     - Caught by ``ide_engine_tb``, all three runs: "eng_idle low 21 cycles
       after the last request", and "eng_idle low at the end of the run".
   * - all 31
     - ``ghash_core.sv:297``, bit 0 of the parse index forced after each
       DW that does not end its TLP
     - Not observable. The change acts only on the first DW that block assembly
       takes in a cycle. GHASH beats are packed as on egress, so a TLP's prefix
       and header DW0 share its first beat and are always taken in one cycle,
       and header DW1 and DW2 share the second. ``c_left`` is therefore still
       read from header DW0. The skipped index only lets the fifth DW of a 4-DW
       header overwrite ``parse_m``, which is read again only after the next
       prefix has set it. In the engine bench's three runs ``c_left`` took the
       same values in the same cycles as on the real RTL. Beats that split a
       4-DW header from its prefix, which egress packing excludes, do change
       ``c_left``, yet a trial run with them failed no check either. A stronger
       copy that forced the bit after both DWs of a cycle read ``c_left`` from
       header DW2 and stepped the last C block of a TLP early, and the exact
       tag delay of the ``windows`` run caught it ("gh_tag_valid 4 cycles after
       the window's last beat, 5 expected").
   * - control 95
     - ``ghash_core.sv:232``, ``window_end0`` stuck at 0 in
       ``look_window_end``
     - Not observable. ``look_window_end`` is read only when a TLP's first
       block of four A DWs asks whether the next DW is a fifth A DW. A DW
       that ends the window is the encrypted PCRC, a C DW, so ``look_new``
       already rules the two-block form out.
   * - control 100
     - ``ks_scheduler.sv:76``, ``decided[5]`` stuck at 0 as a block of
       ``slot_free``
     - Caught by ``ide_engine_tb``, ``idle``: "ks_open_ready[10] 19 cycles
       after its prep, 18 at most". A short prepared window that ends at
       once leaves one live block going round alone. A prep of another
       sub-stream whose first block falls 5 cycles after it must wait one
       cycle to keep grants an even distance apart (Keystream), and its
       blocks then go two apart, so ``ks_open_ready`` comes 18 cycles after
       the prep (17 with no wait). The copy grants at the odd distance, its
       next block meets the lone block's second pass and the parity of its
       own first grant, and the bit comes at 19.
   * - control 108
     - ``ghash_core.sv:672``, ``issue_low`` stuck at 1 in ``issue_last &&
       issue_low``
     - Not observable. It changes ``issue_done`` only for the high digit of
       a window's last block that is also the one-digit fifth header DW of a
       4-DW header. That block is A, and a window's last block holds its
       PCRC, which is C.
   * - control 109
     - ``ghash_core.sv:643``, ``pass_ok`` stuck at 1 in ``pass_ready &&
       pass_ok``
     - Not observable. ``pass_ready`` needs a TLP's first block stepped
       whole under H squared, after which that TLP's correction power is 1,
       not 2. An earlier speculative TLP has its resolution queued by then,
       since the framer must send it before this TLP's first GHASH beat, and
       H stays queued until the window's last block. So ``pass_ok`` is true
       whenever ``pass_ready`` is. The engine bench's late resolutions did
       not change this.

.. list-table:: Top (``signoff/ide_tx.toml``)
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - place
     - verdict
   * - all 7
     - ``egress_queue.sv:335``, length bit 0 of run entry 31 stuck at 1 when
       read from the list
     - Caught by ``backpressure``: "tlp 408 (ide st 1 ss 0, 19 dw): 18
       payload dw on egress (m 1), 16 sent". Before, the run reached entry
       31 with two runs behind it only by chance of the random ready
       pattern.
   * - all 16
     - ``framer_ingress.sv:64``, an end flag of the ingress buffer's
       look-ahead stuck at 1
     - Not observable. The end flags are read only together with
       ``successor_current``, which is set only while ingress is between
       TLPs. A short TLP at the head of the buffer then has all its beats,
       at most four, in the first four entries, so its end flag is already
       set. Only an IDE TLP longer than its header says would differ, which
       the specification excludes.
   * - all 18
     - ``framer_prep.sv:91``, ``!power_off`` stuck at 1 in ``open_ready``
     - No effect. ``open_ready`` is read only by the window start request,
       together with the TLP kind being an opening, and that kind is never
       given in a cycle with ``iso_req`` set or ``eng_on`` clear.
   * - control 90
     - ``framer_format.sv:343``, the held ``tlp_m`` stuck at 1
     - Survives. The held value is read when a short TLP's end beat, or
       the beat after it, is formatted two or more cycles after the TLP's
       close decision. A decision at the first beat does not happen
       (Coverage of the top level). A speculative TLP that waits two
       cycles for keystream after its decision reads the value as well,
       and a trial reached that: windows of eight 8-DW TLPs on two streams
       in turn, 300 windows, while twenty keys load into idle slots. The
       preps after a load put blocks of a third slot into the ring, whose
       round-key reloads hold the banks, and once an opening still waited
       in the store's write queue when its window started. A copy of the
       RTL with the mutant made by hand then failed the ``keys`` run ("tlp
       1425 (ide st 1 ss 2, 8 dw): 9 payload dw on egress (m 0), 5 sent"),
       and the real RTL passed. The read came at only 4 of 10 phases of
       reg_clk against tx_clk. The sign-off's mutant check of a bench with
       that trial in it, whose build takes a different number of cycles for
       a register access, did not catch the mutant, so the trial was taken
       out of the run again and the mutant survives as before. No stimulus was
       found that starves a window's keystream by two cycles at a chosen
       time.
   * - control 104
     - ``ks_window.sv:572``, the start queue's ``from_ring`` flag stuck at
       0
     - Not observable at the top. The framer starts only windows whose prep
       it has seen ready, so every start matches and the flag is never set
       (a counting copy found no unmatched start in the twelve runs). At the
       engine the same change is caught by ``ide_engine_tb``'s
       ``unprepared`` run: "gh_tag ..., expected ...".

Figures
-------

Both mutant checks ran with ``signoff run signoff/NAME.toml -j 3 --only
mutants`` on 309704f, the engine's in 728 s and the top's in 795 s. The
benches of 7857810 differ from it only in two comments.

.. list-table::
   :header-rows: 1
   :widths: 14 12 37 37

   * - level
     - draw
     - whole run of 2172d45
     - 309704f
   * - engine
     - all
     - 27 of 30
     - 28 of 30 (93.3%)
   * - engine
     - control
     - 16 of 20
     - 16 of 20 (80%)
   * - top
     - all
     - 27 of 30
     - 28 of 30 (93.3%)
   * - top
     - control
     - 18 of 20
     - 18 of 20 (90%)

``--only bench,coverage`` on 7857810 passed at both levels. The engine's
coverage with its own bench reads 100% of lines (1482) and 99.8% of branches
(902 of 904, the two left being GHASH's fold selects for a block stepped
again), against 98.2% and 97.9% from the top's bench alone. The top reads
98.4% of lines and 98.1% of branches.

An extra bench does not count at a release, where the engine's figures are
those of the top's bench alone: 27 of 30 (90%) and 16 of 20 (80%), still
above the bars of 26 and 14. The top's twelve runs take about 9 s in the
sign-off's build and the engine bench's three runs well under a second.

Not run for this record: gatesim and the flow. The engine bench was not run
on a netlist.

Whole runs with the benches of 45a8717
--------------------------------------

The engine bench's ``windows`` and ``idle`` runs were extended for all 31
and control 100 (verdicts above), and the top-level bench's ``power_cycle``
and ``isolation`` runs for coverage (Coverage of the top level). The whole
sign-off runs of both levels with these benches (runs/signoff_whole.rst,
eighth round) gave:

.. list-table::
   :header-rows: 1
   :widths: 14 12 37 37

   * - level
     - draw
     - whole runs of e7fd47e and 3dea05d
     - whole runs, benches of 45a8717
   * - engine
     - all
     - 28 of 30
     - 28 of 30 (survivors all 2 and 31)
   * - engine
     - control
     - 16 of 20
     - 17 of 20 (survivors control 95, 108 and 109)
   * - top
     - all
     - 28 of 30
     - 28 of 30 (survivors all 16 and 18)
   * - top
     - control
     - 18 of 20
     - 18 of 20 (survivors control 90 and 104)

At a release, where only the top's bench counts, the engine reads 90.0% of
the all draw. Its three runs take under a second in all.

Mutants at R = 4
----------------

The mutant check of the engine on the RTL of R = 4 failed both bars, with 25
of 30 caught in the all draw (83.3%, at least 85) and 13 of 20 in the control
draw (65%, at least 70). Each of the twelve survivors was made again by hand in
a copy of the RTL outside the checkout, with the cell that the check changed
located in its mutated netlist, and run against the engine bench. Four of them
act on one instance only: all 28 on the comparison with entry 1 of the write
queue, all 31 on the first DW that block assembly takes in a cycle, control 92
on sub-stream 9 and all 26 on the block that leaves the ring in 4 cycles. The
engine bench was extended until each copy that a specified behaviour can see
failed and the real RTL passed. The RTL was not changed.

Changes to the engine bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``windows`` adds 20 short prepared windows whose keystream fits their opening.
  Their GHASH beats are held back until the last take and then sent back to back
  at one beat a cycle, as ingress delivers them when no beat waits for
  keystream. The windows hold TLPs without payload between TLPs with payload,
  eight TLPs of 1 to 3 DWs, single writes of 31 DWs and speculative TLPs. In
  the first round they go in pairs, so that the second window's first beat
  follows the first window's last. In the second round they go one at a time.
  Eight windows follow, each starting with a speculative TLP with a 4-DW header.
  All of their beats go back to back onto an idle GHASH, and the resolution
  comes 1 to 4 cycles after the TLP's last beat.
* ``unprepared`` adds a 4-DW write of 64 DWs with no matching prep, alone in the
  engine, and then the same write while a key load of another slot (23) runs,
  issued 8 cycles after the start. The last take of each must come no later
  than 88 cycles after ``ks_start``. H, E_K(J0) and the 17 keystream blocks are
  19 live blocks, due from 2 cycles after the start. From an empty ring the 19th
  is granted 4 x 16 + 5 cycles after the first and leaves the ring 17 cycles
  later, so the bound is 2 + 69 + 17. The real RTL takes the last DW at 88 in
  both windows.
* ``idle`` adds two preps on each of the 12 sub-streams, alone in an idle
  engine, with 60 cycles between them. The first makes H (sub-stream 10
  already holds the H of slot 20), and the second finds it stored, so its
  ``ks_open_ready`` must come exactly 39 cycles after the prep.

The three runs take 0.77 s, 0.40 s and 0.33 s (4985, 3204 and 2833 cycles).

Verdicts
~~~~~~~~

.. list-table:: Engine (``signoff/ide_engine.toml``)
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - place
     - verdict
   * - all 2
     - ``ks_window.sv:264``, ``reach_words[6]`` stuck at 1 in the start
       cycle's ``current_reach``
     - Not observable. The term counts only in the cycle of ``ks_start``,
       and only once GHASH's input has closed every earlier window. At that
       point ``reach_words`` is 0 and no header of the new window has arrived,
       because its first GHASH beat comes 2 or more cycles after the start. A
       matched start then has at most 8 blocks injected, so ``wanted`` is
       already set. An unmatched one asks for H first. The same blocks are
       asked for.
   * - all 25
     - ``ghash_core.sv:779``, ``two_blocks`` stuck at 0 as ``issue_two`` is
       loaded from assembly
     - Caught by ``ide_engine_tb``, ``windows``: "gh_tag 1a62abf4b03f63a27dddf8a4,
       expected 2cc1cfba5c4b02923abf0e0f (window 35)". When beats come at the
       full rate, a TLP's first block of four A DWs can leave assembly in the
       cycle that the issue stage finishes the block ahead of it. It then
       enters the issue register without early steps and must be stepped
       under H squared. The copy steps it under H. At half rate GHASH is
       nearly always idle when a header arrives and steps that block early.
   * - all 26
     - ``ks_window.sv:431``, generation bit 3 inverted for the block that
       leaves the ring in 4 cycles, in ``forward_match``
     - Survives. ``forward_match`` feeds only the count of opening blocks in
       flight that ``ks_avail`` adds 3 cycles ahead. The blocks themselves go to
       the rotator on their own generation compare. For the window's own
       opening the copy would leave such a block out of ``ks_avail`` for one
       cycle, which can delay a take but changes no data. It would count a
       foreign block only after eight newer preps of the sub-stream while the
       window is open. No check of the bench sees a take that comes later, and
       no run tests ``ks_avail`` cycle by cycle.
   * - all 28
     - ``ks_store.sv:95``, ``head[1]`` stuck at 0 in the comparison with entry
       1 in ``open_head_only``
     - Survives. With the queue's head at entry 3, an opening word that only
       the head holds is no longer read from the queue. It is read from its
       bank once the head's write is done, a few cycles later, and
       ``ks_avail`` counts it from then, so only a take comes later. Stale data
       would need a replaced prep's write to the same row still queued at entry
       3 behind the newer prep's write at entry 1 when the window reads the row.
       That needs a write to wait in the queue for more than the 30 or so cycles
       between the two preps' blocks. No stimulus was found that holds the
       queue that long at a chosen time.
   * - all 31
     - ``ghash_core.sv:297``, bit 0 of the parse index forced after the first
       DW of a cycle when that DW does not end its TLP
     - Not observable. GHASH beats are packed as on egress, so a TLP's prefix
       and header DW0 share its first beat and are always taken in one cycle.
       Header DW1 and DW2 share the second beat. ``c_left`` is still read from
       header DW0. The forced bit only lets header DW3 of a 4-DW header
       overwrite ``parse_m``, which is read again only after the next prefix has
       set it.
   * - control 92
     - ``ks_prep_table.sv:268``, the H exit stuck at 0 in ``h_valid`` of
       sub-stream 9
     - Caught by ``ide_engine_tb``, ``idle``: "ks_open_ready[9] not set 39
       cycles after its prep". The copy never records the H made for
       sub-stream 9, so every prep there makes H again and the bit comes 2
       cycles late. Before, only sub-stream 10 had a watched prep with H stored.
   * - control 95
     - ``ghash_core.sv:232``, ``window_end0`` stuck at 0 in
       ``look_window_end``
     - Not observable. ``look_window_end`` is read only when a TLP's first
       block of four A DWs asks whether the next DW is a fifth A DW. A DW
       that ends the window is the encrypted PCRC, a C DW, so ``look_new``
       already rules out the two-block form.
   * - control 98
     - ``ghash_core.sv:775``, ``issue_load`` inverted as the enable of
       ``issue_second``
     - Caught by ``ide_engine_tb``, ``windows``: "gh_tag b91e78019043406c7ef78478,
       expected 2cc1cfba5c4b02923abf0e0f (window 35)". The copy loads the
       issue register's second-block flag, which marks the one-digit block of
       a fifth header DW, in the cycles in which no block is loaded. That
       matters only while the two blocks of a 4-DW header pass through the
       issue register, which needs GHASH to be busy as the header arrives.
       The back-to-back beats bring that about.
   * - control 99
     - ``ks_scheduler.sv:113``, ``window_slot == hold_slot`` stuck at 1
     - Caught by ``ide_engine_tb``, ``unprepared``: "last take of window 1 138
       cycles after its start, 88 at most". A key load holds blocks of its own
       slot only (Key loads). The copy holds the open window's blocks for the
       whole expansion of another slot's key.
   * - control 102
     - ``ghash_core.sv:240``, ``tlp_end1`` stuck at 1 in ``fill_tlp_end``
     - Caught by ``ide_engine_tb``, ``windows``: "gh_tag 5ec4ef437bab345f6ca59b1a,
       expected 2cc1cfba5c4b02923abf0e0f (window 35)". The copy marks as a
       TLP's end every block that two DWs of the head beat open in the cycle
       the block ahead leaves. At half rate the next beat rarely waits at the
       head while a block leaves.
   * - control 107
     - ``ghash_core.sv:672``, ``issue_low`` stuck at 1 in ``issue_last &&
       issue_low``
     - Not observable. It changes ``issue_done`` only for the high digit of
       a window's last block when that block is also a one-digit second block,
       the fifth DW of a 4-DW header. That block is A, and a window's last
       block holds its PCRC, which is C. In all three runs the issue stage
       never held a last low digit without E_K(J0).
   * - control 108
     - ``ghash_core.sv:643``, ``pass_ok`` stuck at 1 in ``pass_ready &&
       pass_ok``
     - Not observable. ``pass_ready`` needs a TLP's first block stepped
       whole under H squared, after which that TLP's correction power is 1,
       not 2. An earlier speculative TLP has its resolution queued by then,
       since the framer must send it before this TLP's first GHASH beat, and
       H stays queued until the window's last block. So ``pass_ok`` is true
       whenever ``pass_ready`` is. In the three runs, with the late
       resolutions of the new speculative windows, the pass came 53 times
       and was never held.

Figures
~~~~~~~

The hand-made copies were run against the final engine bench, all three runs
each. The sign-off's mutant check of the final bench (``signoff run
signoff/ide_engine.toml -j 3 --only mutants`` on the RTL of 7e11f97 (the RTL of fb6283b)) passed in
937 s. It drew the same 55 mutants, and its survivors are exactly those
judged above as surviving or not observable:

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - draw
     - sign-off check, bench of 26a8718
     - hand copies, new bench
     - sign-off check, new bench
   * - all
     - 25 of 30 (83.3%)
     - 26 of 30
     - 26 of 30 (86.7%)
   * - control
     - 13 of 20 (65%)
     - 17 of 20
     - 17 of 20 (85%)

The new catches are all by the engine bench: all 25 and control 98 and 102 by
``windows``, control 92 by ``idle`` and control 99 by ``unprepared``. The
top-level bench alone, which is what binds at a release, still reads 80.0% of
the all draw and 65.0% of the control draw, below the bars of 85 and 70.

Not run for this record: the top-level bench, which the change does not touch,
and the engine bench on a netlist.

Top level at R = 4
~~~~~~~~~~~~~~~~~~

The top's mutant check on the RTL of R = 4 (``signoff run signoff/ide_tx.toml -j 1 --only
lock,design,bench,coverage,mutants`` on 28e8251, 2,895 s for the mutants) passed with 27 of 30
in the all draw (90%) and 17 of 20 in the control draw (85%), 2 proved equivalent. Its survivors
are all 3 (``ks_store.sv:60``), all 18 (``framer_ingress.sv:64``), all 19 (``framer_prep.sv:91``),
control 90 (``framer_format.sv:343``, ``tlp_m`` stuck at 1 after a speculative TLP's
resolution), control 93 (``ks_scheduler.sv:143``) and control 104 (``ks_window.sv:652``). Only
control 90 was worked again for this record; the others keep the verdicts of the R = 7 runs
where their places are the same and were not made again by hand.

Control 90 was made by hand in a copy of the RTL and run through the twelve top-level runs and
the latency sweep (``latency`` at seeds 1 to 100 and ``keys`` at the ten reg_clk phases): every
run passed, so neither the phase runs nor the existing directed runs catch it. The mutated
``tlp_m`` is read only by a TLP's beats that are formatted after its resolution. A resolution
comes when the end beat is in the ingress buffer and the next first beat is on the port, and the
beat that waits for it, the one after a full end beat, is formatted in the same cycle unless the
format unit stalls there. At R = 4 a later beat is accepted only with its keystream taken, so the
format unit no longer waits for keystream, and its other stalls (egress queues full, GHASH space,
tag room) do not arise in that cycle under the throttle's band of 6 beats. At R = 7 the format
unit could wait for keystream in that cycle, which a trial copy of the bench reached at 4 of 10
reg_clk phases. No legal input was found that shows control 90 at R = 4, and it stays listed.

Engine after the window start's registered match (f224ad9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL change of f224ad9 rewrote part of ``ks_prep_table.sv``, and the draw moved there. The
engine's first whole run on 3f2c936's layout failed its mutant check at 25 of 30 in the all draw
(83.3%, bar 85; 3 proved equivalent) and passed the control draw. Its survivors were all 2, 26,
28 and 31, whose verdicts above stand (same places and terms), and two new ones:

* all 19, ``ks_prep_table.sv:198``, the prep's sub-stream compare stuck at 1 in
  ``start_match_ahead``, in the unrolled compare of sub-stream 11 (the mutated netlist compares
  ``prep_sub`` with 4'hb): a prep in the cycle before a start on sub-stream 11 then clears the
  match of the started entry. No run put a prep of another sub-stream right before a start,
  since the bench issues preps for later windows when no start is possible. The ``windows`` run
  now adds twelve prepared windows, one started on each sub-stream, each with a prep of a
  sub-stream of the other half in the cycle just before its start (``pre_sub``). A first version
  with six windows on sub-streams 0 to 2 caught a hand copy stuck on every sub-stream but not
  the check's mutant (second whole run, survivor 19 again). A hand copy stuck on sub-stream 11
  alone, built without assertions as the check builds its mutants, fails the final run ("ks_data
  bdfbb6d6e1d23475, expected 62ebeeb6efaf1050" at cycle 3035): the start is taken as unmatched
  and the first takes, made without ``ks_avail`` as for a matched start, find no keystream. The
  real RTL passes all three runs (``windows`` now 5860 cycles).
* control 106, ``ks_prep_table.sv:200``, the due sub-stream compare inverted: a ready bit due
  for one sub-stream then counts for every other one with the same generation value, and not
  for its own. It survives the new bench too (hand copy, all three runs pass). Its own
  sub-stream needs a start in the very cycle in which its ready bit comes due, and the bench
  starts a prepared window only 3 cycles after it sees ``ks_open_ready``. The other sub-streams
  need a start of a prepared entry whose ready bit is not yet set, which the bench never
  makes: a start before ``ks_open_ready`` would have to be taken as unmatched, and that case
  was not written. Neither is a legal input: the interface (Ports of ide_engine) puts a
  ``ks_start`` that follows the prep of its slot and IV 2 or more cycles after the bit is seen,
  and serves as unmatched only a start without a matching prep.

The control draw's other survivors are control 95 (``look_window_end``), 109 (``issue_low``)
and 110 (``pass_ok``), with the verdicts above of the same places (there numbered 95, 107 and
108). For control 104, ``ks_prep_table.sv:166``, ``lead_valid`` never reset, the ``idle`` run
now ends with engine resets in a prep's ready delay: the 16th prep of
sub-stream 10 since a reset, whose generation 0 is that of the entry after the next reset, then
an ``eng_rst_n`` of 2 clock edges at each distance of 28 to 44 cycles from the prep, and a key
load before the next prep. ``lead_valid`` without its reset still shifts in the 2 edges, and a
1 that was in its first stage sets the ready bit after the release. A hand copy with the
register's reset removed, built without assertions, fails the ``idle`` run
("ks_open_ready[10] set with no prep since the engine reset"). The real RTL passes all three
runs (``idle`` now 5758 cycles). The check's own mutant 104 still survived the engine's whole
run on the layout of 68969e1, with this run in place, so the hand copy differs from it in a way
that was not found, and control 104 stays a survivor without a test that kills it.
