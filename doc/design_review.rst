Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, each working concrete cases through it. R1 to R16 are the findings of that review, and C1
to C6 are the cases of a second reading of the plan. A1 to A5 are the findings of the review of
the change to R = 4 after the first synthesis, read against the requirements and the
specification of the R = 7 design. Each fix is part of the specification, the outcome gives the
state of the design as built, and each row names the run or check that covers it. The latency
sweep is ``make check-latency``, the ``latency`` run at seeds 1 to 100 and the ``keys`` run at
seeds 1 to 10, which start ``reg_clk`` at ten phases.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 32 10 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - outcome
     - covered by
   * - R1
     - One-TLP window of a 256-byte write needed 38 GHASH steps against 37 egress beats, 97%
       busy.
     - serious
     - Last data block multiplied by H squared, lengths block times H from a narrow multiplier
       beside the digit multiplier. With GCM's padding (C1) the counts are 37 steps for a 4-DW
       header and 36 for a 3-DW header, equal to the egress beats.
     - fixed
     - ``workload``, ``headers3``, GHASH unit bench, model self-test against AES-GCM
   * - R2
     - One stream, N = 2, back-to-back 256-byte writes: the continuation block issued after the
       continue decision stalled ingress about 11 cycles per window.
     - serious
     - Superseded by R9. Long TLPs close their window, and the blocks of a window of short TLPs
       beyond its opening come from the ring in time.
     - fixed
     - ``one_stream``
   * - R3
     - Back-to-back windows with egress ready: a throttle holding about ten beats put the last
       MAC beat 14 cycles after the last payload beat.
     - serious
     - Backlog band derived from the tag delay T, and only a TLP's first beat is held. The
       egress pass register is bypassed when nothing is ahead, the first MAC beat leaves
       straight from the tag, and every 4-DW header takes the H-squared form, so T is 4 (5 in
       the workload) and the band is T + 1 = 6 beats.
     - fixed at R = 4
     - ``latency`` (``mac_latency_max``), latency sweep, ``workload``
   * - R4
     - One-TLP window with one payload DW after idle: E_K(J0) made live put the MAC about 19
       cycles after the header.
     - serious
     - E_K(J0) of each sub-stream's next window made ahead with its opening, and a window's
       first beat held until it is made. A short last TLP is hashed before its close decision
       (speculative prefix), so its chain is that of a long TLP.
     - fixed
     - ``latency`` after idle, short and payload-free windows
   * - R5
     - One stream, N = 1, back-to-back 256-byte writes: the next opening is written into the
       bank that the current window reads, 32 accesses in about 21 cycles on one port.
     - serious
     - Opening words not yet written are forwarded from the ring to the rotator.
       ``ks_open_ready`` follows the grant of opening block 0, a second opening block is kept
       in registers and E_K(J0) may follow the window's start, so one stream with N = 1 or 2
       runs at 100% egress busy.
     - fixed
     - ``one_stream`` with N = 1 and 2, busy measured
   * - R6
     - ``pwr_iso_en`` rising at beat 12 of an IDE write: the clamps zeroed the keystream before
       the framer knew, so plaintext left on ``ll_data``.
     - serious
     - ``pwr_iso_en`` synchronized. The framer stops taking keystream, sends the rest of the
       TLP as zeros with ``ll_abort``, and only after ``iso_ack`` does the sequencer clamp,
       stop the clock and reset the engine.
     - fixed
     - ``isolation``, domain-off netlist simulation
   * - R7
     - ``tx_rst_n`` alone at count 5000, then a reload of the same key restarted the count and
       repeated IVs.
     - serious
     - count-valid, cleared by ``tx_rst_n``. A continuing load is refused while it is clear,
       and a new-key load sets the count to 1. Kept per slot (C2).
     - fixed
     - ``resets``, ``keys``, protocol models
   * - R8
     - A new key loaded into the slot that carried the old key's last traffic: round-key
       registers saw no slot change and kept the old round keys.
     - serious
     - A key load clears every round-key register's slot tag and holds the slot's blocks until
       its expansion ends. A load into the slot of an open window is refused.
     - fixed
     - ``keys`` (reload on the same slot, checked against the reference)
   * - R9
     - N = 4, a long TLP whose window closes at its end: its prefix had left without the M bit.
     - serious
     - The prefix carries M, decided before the prefix leaves. Long TLPs close their window,
       short TLPs are decided one cycle after their end beat.
     - fixed
     - ``latency`` (receiver checks M and MAC position), ``vectors``, protocol models
   * - R10
     - Scan shift with ``test_mode`` high: sequencer flops on a chain pulsed the engine reset
       and the clamps, clearing the engine chains.
     - serious
     - In test mode the engine reset follows ``tx_rst_n`` through the synchronizer's test
       bypass and the clamp enable is ``pwr_iso_en`` alone.
     - fixed
     - scan shift simulation, every chain, ``pwr_good`` low
   * - R11
     - Payload queue drain at the slow corner left about 0.5 ns for any mux or wire after the
       SRAM, and the opening read needed about 2.7 ns after 5.5 ns.
     - serious
     - Every SRAM output registered beside its macro, reads issued two cycles early, SRAM
       inputs repaired for hold.
     - fixed
     - placed timing at the slow corner, then sign-off timing
   * - R12
     - The queue SRAMs side by side need about 1.60 mm, and east of a central register port
       only 1.40 mm remained.
     - serious
     - Register port, sequencer and scan pins in the west half, queues in the east half.
     - fixed
     - floorplan check script, layout picture
   * - R13
     - 7 round units of 11,000 cells and GHASH of 15,000 left nothing for the rest: about
       112,000 cells at R = 7.
     - serious
     - Budget per unit, S-box and multiplier structure chosen on timing, R set by the first
       synthesis count. Both levels came out over the plan (specification, Cells). R stays 7
       for the throughput target. The top exceeds its plan and its size check.
     - still open
     - first synthesis count per unit, recorded with the runs
   * - R14
     - ``tx_rst_n`` cut a bypass TLP at beat 10 on egress, and the link layer joined the two
       pieces.
     - minor
     - ``tx_rst_n`` must also reset the link layer's transmit side (integration rule).
     - integration rule
     - ``resets`` (egress after reset starts with a whole TLP)
   * - R15
     - IDE TLP with sub-stream code 3 on stream 3 indexed bank 12 and overwrote H.
     - minor
     - Dropped at ingress and counted in DROP_TAG.
     - fixed
     - ``illegal``
   * - R16
     - Scan pins on the south edge would run 1.4 mm over the engine on TopMetal1.
     - minor
     - Scan pins on the north edge.
     - fixed
     - floorplan check script (pin sides)
   * - C1
     - A 256-byte write with a 4-DW header: the plan packed ciphertext straight behind the 5-DW
       header, so the MAC was not AES-GCM and a standard receiver rejects it. Later headers in
       a window also followed ciphertext. The model shared the packing and was compared only
       where both parts were multiples of 128 bits.
     - serious
     - A and C segments of each TLP zero-padded separately, lengths of the unpadded parts. The
       first block of a 5-DW A segment is multiplied by H squared so its zero digit is skipped,
       37 steps. The model is compared with AES-GCM for every length.
     - fixed
     - model self-test, GHASH unit bench, ``vectors``, ``workload``, ``headers3``
   * - C2
     - One counter per sub-stream for both key sets: a new key loaded into the idle set reset
       the count under the live key, repeating IVs.
     - serious
     - Counter and count-valid per slot (24 of each). A load changes only its own slot.
     - fixed
     - ``keys`` (load into the idle set under traffic), ``vectors``, protocol models (idle-set
       load)
   * - C3
     - An IDE TLP for a slot without a valid key entered the framer and either left under a
       meaningless key or blocked the pipeline.
     - serious
     - Every key-valid flag clears when isolation is requested and on ``tx_rst_n``. An IDE TLP
       that opens a window on a slot without a valid key is dropped at its start and counted in
       DROP_STATE.
     - fixed
     - ``illegal``, ``power_cycle``
   * - C4
     - Isolation cut window 40 and the counter advanced. The receiver, which discarded the
       nullified TLP, still expected 40, and a continuing load went on from 41.
     - serious
     - A window cut or left open by isolation clears its slot's count-valid and sets POWER bit
       2. The continuing load is refused and a new key is needed at both ends. The protocol
       model also showed that the receiver still holds the cut window open, so every slot of
       the stream whose count-valid is clear gets a new key before the stream sends again.
     - fixed
     - ``isolation``, ``power_cycle``, protocol models (cut window and the other key set)
   * - C5
     - FIXED written after the key load: the opening and E_K(J0) used the old field and later
       blocks the new one.
     - serious
     - FIXED latched per slot when its load is accepted. A later write takes effect at the next
       load.
     - fixed
     - ``keys`` (FIXED written after a load), ``vectors``
   * - C6
     - N = 1, back-to-back one-DW writes on one sub-stream: each window needs a new prep of 9
       blocks (18 cycles), and a throttle counting only backlog beats admitted a window whose
       E_K(J0) came too late for the 12-cycle MAC.
     - serious
     - E_K(J0) made before the opening. A window's first beat is held until ``ks_open_ready``
       (E_K(J0) and opening block 0 made) and until its ``ks_start`` is issued. The tag then
       waits only for GHASH, whose delay R3 covers.
     - fixed
     - ``latency``, ``one_stream``
   * - A1
     - One-TLP 256-byte write after idle with a 32-bit GHASH digit: the 16 opening beats enter
       at full rate while GHASH makes half a beat per cycle, and afterwards the ring and GHASH
       run at the same rate (72 cycles, 73 steps). About 18 steps are still queued at the
       window's end, and the MAC follows the last payload beat by about 29 cycles.
     - serious
     - GHASH keeps its 64-bit digit at R = 4, so it keeps up with the opening and has half its
       steps to spare afterwards. The GHASH core is that of R = 7.
     - fixed
     - ``latency``, latency sweep
   * - A2
     - The end beat of a 256-byte write carries the encrypted PCRC, whose keystream is in block
       16, granted 4 cycles after block 15. L is 10 counted from the beat's acceptance and 13
       from its first presentation, and a bench rule built on the engine's availability signal
       does not see the wait.
     - serious
     - L stays counted from the first presentation. The ring grants a closing TLP's last block
       before the block ahead of it, holds it on its way out of the ring and pushes it into the
       rotator after that block. The framer accepts a later beat of an encrypted TLP only when
       the keystream of its payload has been taken, so an accepted beat never waits.
     - fixed
     - ``latency``, latency sweep, ``workload`` and ``one_stream``
       (``mac_latency_max``)
   * - A3
     - A fixed grant spacing of 4 cycles puts every block on one entry phase, where the block
       granted 4 cycles earlier re-enters unit 0, and a scheduler that waits for a free entry
       makes one block per 16 cycles.
     - serious
     - A block is granted only where none was granted 1, 4, 8 or 12 cycles before. Each entry
       phase (cycle mod 4) then takes one new block in every 16 cycles, and all grants are at
       least 2 cycles apart, so a bank's two-cycle reload for one slot never overlaps another.
     - fixed
     - engine bench (entry rule assertion), ``workload`` egress busy (goal 48%)
   * - A4
     - One stream, 256-byte writes: window k+1 starts while its prep's opening block 7 is still
       to be granted, and window k+1 issues prep k+2, which replaces prep k+1. Window k+1 then
       stops at beat 16 with no block coming.
     - serious
     - A window that starts takes over the blocks that its opening still has to make, and
       ``ks_open_ready`` sets only 4 cycles after the opening's block 7 is granted, so a window
       starts with its whole opening granted. A newer prep for the sub-stream waits while the
       open window still reads the opening rows that the prep would write.
     - fixed
     - ``one_stream`` (256-byte writes, N = 1 and N = 2)
   * - A5
     - At R = 4 the encrypted workload keeps ingress and egress about half busy, while 256-byte
       bypass writes back to back keep them almost fully busy, with nearly twice the data
       switching on VDD.
     - minor
     - The limits stay at 1.25 times the workload's power. VDD's static drop and current
       density are also reported with the activity of full-rate bypass writes (the
       ``bypass_rate`` run, 94.4% egress busy). On the layouts of 9d73413 VDD drops 0.15%
       against 0.13% at the workload, and its current density reaches 28.8% of the DC limit at
       1.25 times against 26.9%.
     - reported
     - ``make check-bypass``
