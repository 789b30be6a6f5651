Interface
=========

This part gives what is seen at the ports of ``ide_tx`` and ``ide_engine`` and at the registers.
Formats, the window rule and the timing figures are those of the specification.


Ports of ide_tx
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 56

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``tx_clk``
     - in
     - 1
     -
     - 125 MHz, from the PHY PLL
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - tx_clk domain reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - 50 MHz, asynchronous to tx_clk
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - reg_clk domain reset, active low
   * - ``tl_valid``
     - in
     - 1
     - tx_clk
     - ingress beat valid
   * - ``tl_ready``
     - out
     - 1
     - tx_clk
     - ingress beat taken when both are high
   * - ``tl_data``
     - in
     - 64
     - tx_clk
     - lane 0 is bits [31:0], the first DW
   * - ``tl_sop``, ``tl_eop``
     - in
     - 1
     - tx_clk
     - first and last beat of a TLP
   * - ``tl_dw_en``
     - in
     - 2
     - tx_clk
     - lanes holding a DW, 11 on every beat but the last, 01 or 11 on the last
   * - ``tl_stream``
     - in
     - 2
     - tx_clk
     - stream, valid with ``tl_sop``
   * - ``tl_substream``
     - in
     - 2
     - tx_clk
     - sub-stream code, valid with ``tl_sop``
   * - ``tl_ide``
     - in
     - 1
     - tx_clk
     - IDE TLP, valid with ``tl_sop``
   * - ``ll_valid``
     - out
     - 1
     - tx_clk
     - egress beat valid
   * - ``ll_ready``
     - in
     - 1
     - tx_clk
     - egress beat taken when both are high
   * - ``ll_data``
     - out
     - 64
     - tx_clk
     - lanes as on ingress
   * - ``ll_sop``, ``ll_eop``
     - out
     - 1
     - tx_clk
     - first and last beat of a TLP
   * - ``ll_dw_en``
     - out
     - 2
     - tx_clk
     - lanes holding a DW
   * - ``ll_ide``
     - out
     - 1
     - tx_clk
     - with ``ll_sop``, the TLP carries an IDE prefix
   * - ``ll_abort``
     - out
     - 1
     - tx_clk
     - with ``ll_eop``, the link layer must nullify this TLP
   * - ``cfg_req``
     - in
     - 1
     - reg_clk
     - register access request
   * - ``cfg_write``
     - in
     - 1
     - reg_clk
     - 1 write, 0 read
   * - ``cfg_addr``
     - in
     - 8
     - reg_clk
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - reg_clk
     - high for exactly one cycle per access
   * - ``cfg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid with ``cfg_ack`` and held until the next ``cfg_ack``
   * - ``pwr_iso_en``
     - in
     - 1
     - async
     - request to isolate the engine and cut its supply
   * - ``pwr_good``
     - in
     - 1
     - async
     - VDD_SW is up
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static
     - scan shift enable and test mode
   * - ``scan_in``
     - in
     - 7
     - scan
     - chain 0 on reg_clk, chains 1 and 2 top tx_clk, chains 3 to 6 engine
   * - ``scan_out``
     - out
     - 7
     - scan
     - tied low in RTL, connected when scan is inserted after synthesis

Ingress and egress
~~~~~~~~~~~~~~~~~~

Both streams use valid and ready. A beat is taken in a cycle where both are high, and the
sender holds data and flags stable while valid is high and ready low. The transaction layer may
leave cycles with ``tl_valid`` low between the beats of a TLP. A TLP starts in lane 0 of its
``sop`` beat. A TLP's first beat, bypass or IDE, is taken no earlier than the second cycle
after it is first presented, because its decode is registered while it waits. An IDE TLP that
opens a window, is long and has 32 to 43 payload DWs is taken no earlier than 5 cycles after its
window's start is requested. ``tl_ready`` is
low for a first beat while the throttle holds it. It is low for a later beat of an encrypted TLP
until the keystream DWs of its payload (and of the PCRC, for the end beat of a long TLP) have been
taken from the engine, which past a window's opening holds the TLP to about half rate, and for any
later beat while GHASH space is missing or the egress queues are full, which does not happen in
the targeted traffic with egress ready. The egress queues are full when their SRAMs are, or when they hold 32
runs (beats of one queue within one TLP), which many short TLPs reach first. The beats of a
dropped TLP are taken at full rate. ``tl_ready`` is low while ``tx_rst_n`` is asserted and in
the two cycles of its synchronized release.

On egress, ``ll_valid`` is low while ``tx_rst_n`` is asserted. Within a TLP ``ll_valid`` may be
low while a MAC, keystream or GHASH space is awaited, so the link layer must accept gaps inside a
TLP. With egress ready the throttle avoids such gaps in the targeted traffic. Egress
order is ingress order, IDE and bypass TLPs alike, with dropped TLPs left out.


Register port
-------------

The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable and holds
them until ``cfg_ack``. ``cfg_ack`` is high for exactly one reg_clk cycle, with ``cfg_rdata``
valid in that cycle. The master drops ``cfg_req`` in the cycle after ``cfg_ack`` and keeps it low
for at least one cycle. Each access is carried to tx_clk by a four-phase request and acknowledge
handshake with two-flop synchronizers and executed on the tx_clk register file. ``cfg_ack``
comes about 6 reg_clk cycles after ``cfg_req`` rises and at most 10, unless ``tx_rst_n`` holds
it. Accesses are executed one at a time in the order issued. A write has taken effect in the
tx_clk domain when ``cfg_ack`` is seen, and a read
returns the value of the register at one tx_clk edge between ``cfg_req`` and ``cfg_ack``.

Register map
~~~~~~~~~~~~

Registers are 32-bit words on the tx_clk side. Unlisted bits and unlisted addresses read 0, and
writes to them and to read-only registers are ignored and acknowledged. Reset values are those
after ``tx_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 9 15 7 9 60

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x1DE70001
     -
   * - 0x04 + st
     - STREAM_CTRL[st]
     - RW
     - 0
     - [0] enable. [3:1] N - 1. [6:4] active key set of sub-streams 0 to 2. [15:8] stream ID.
       The enable, N and the active set are sampled when a window starts, which can be some
       cycles before its first TLP's first beat is accepted, and that TLP is then sent in the
       window even if they change in between. A TLP that joins an open window is checked when
       the look-ahead joins it, and any other IDE TLP when its first beat is accepted.
   * - 0x08 + st
     - FIXED[st]
     - RW
     - 0
     - IV fixed field, latched into a slot when that slot's key load is accepted. Reads return
       the register, not a latched copy.
   * - 0x10 to 0x17
     - KEY[0] to KEY[7]
     - WO
     - 0
     - key staging, KEY[0] = key bits [255:224]. Reads return 0.
   * - 0x18
     - KEY_CMD
     - WO
     -
     - [4:0] slot. [8] 1 continuing load, 0 new key. Every write starts a load. Reads return 0.
   * - 0x19
     - KEY_STATUS
     - RO
     - 0
     - [0] busy. [1] last load refused. [2] last load done. [7:4] refusal cause of the last
       load: 1 window open on that slot, 2 continuing load without count-valid, 3 engine off or
       isolation requested, 4 busy, 5 slot out of range.
   * - 0x1A
     - KEY_VALID
     - RO
     - 0
     - [23:0] key-valid per slot
   * - 0x1B
     - COUNT_VALID
     - RO
     - 0
     - [23:0] count-valid per slot
   * - 0x1C
     - DROP_TAG
     - RO
     - 0
     - [15:0] IDE TLPs dropped for sub-stream code 3, saturating
   * - 0x1D
     - DROP_STATE
     - RO
     - 0
     - [15:0] IDE TLPs dropped for a disabled stream, no valid key, count-valid clear or
       counter exhausted, saturating
   * - 0x1E
     - DROP_POWER
     - RO
     - 0
     - [15:0] IDE TLPs dropped while isolation was requested or the engine was off, saturating
   * - 0x1F
     - POWER
     - RO, W1C
     - 0
     - [0] engine on (``eng_on``). [1] isolation requested. [2] a window was cut or left open by
       isolation, sticky, cleared by writing 1 to bit 2. A cut in the cycle of the write that
       clears bit 2 leaves it set.
   * - 0x20
     - COUNT_SEL
     - RW
     - 0
     - [4:0] slot for counter readback
   * - 0x21
     - COUNT_LO
     - RO
     - 0
     - counter bits [31:0] of the selected slot, 0 for a slot above 23
   * - 0x22
     - COUNT_HI
     - RO
     - 0
     - counter bits [63:32] of the selected slot, 0 for a slot above 23

A KEY_CMD write clears refused, done and the cause, and busy reads 1 until the command is answered.
For an accepted command busy stays set until the slot's key-valid sets, and done sets in that
cycle. A refused command sets refused and its cause. After any refusal, busy stays set while an
earlier load is still expanding, and done sets when it ends. A load abandoned by isolation clears
busy and leaves done clear.
The drop checks, the refusal order and the counter rules are given in the specification. POWER bit
0 clears with the first power-down step, when the clamps are set, and sets after the clamps are
released at power-up. After ``tx_rst_n`` it reads 1 once the sequencer has powered the engine up
again.


Ports of ide_engine
-------------------

Every engine port is registered inside the engine. ``ks_sub``, ``ks_slot`` and ``ks_iv`` also
feed the start match before their input registers. In the top every engine output passes an AND
clamp. "In cycle t" means that the register driving the port holds the value during cycle t.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 71

   * - port
     - dir
     - width
     - meaning
   * - ``tx_clk``
     - in
     - 1
     - tx_clk after the engine clock gate
   * - ``eng_rst_n``
     - in
     - 1
     - asserted asynchronously, released synchronously by the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
   * - ``scan_in``
     - in
     - 4
     - engine chains
   * - ``scan_out``
     - out
     - 4
     - tied low in RTL
   * - ``key_load``
     - in
     - 1
     - one-cycle pulse: expand ``key_value`` into the round keys of ``key_slot``
   * - ``key_slot``
     - in
     - 5
     -
   * - ``key_value``
     - in
     - 256
     - bits [255:224] are the first key bytes, held stable during the expansion
   * - ``key_busy``
     - out
     - 1
     - high from the cycle after ``key_load`` reaches the engine until the expansion ends. The top
       sees it at most 2 cycles late.
   * - ``ks_prep``
     - in
     - 1
     - pulse: make for ``ks_sub`` the H of ``ks_slot`` if the stored H is not that slot's, then
       E_K(J0) of ``ks_iv``, then the opening (blocks 0 to 7) of ``ks_iv``. Its blocks wait
       while the open window's need is unsettled (at most 15 cycles from that window's start)
       and, where they change slot, while the open window reads its opening from the store.
   * - ``ks_start``
     - in
     - 1
     - pulse: a window starts on ``ks_sub`` with ``ks_slot`` and ``ks_iv``
   * - ``ks_sub``
     - in
     - 4
     - sub-stream 0 to 11, with ``ks_prep`` or ``ks_start``
   * - ``ks_slot``
     - in
     - 5
     -
   * - ``ks_iv``
     - in
     - 96
     - fixed || count
   * - ``ks_take``
     - in
     - 2
     - lane mask of keystream DWs taken in this cycle
   * - ``ks_end``
     - in
     - 1
     - pulse: the open window is closed, after its last take
   * - ``ks_data``
     - out
     - 64
     - the DWs taken in cycle t appear in cycle t + 2, the window's next DW in the lowest taken
       lane. Untaken lanes are 0.
   * - ``ks_avail``
     - out
     - 4
     - DWs of the open window that may be taken in cycles t - 1 to t + 1 together, saturating at
       15. In cycle t it accounts for every ``ks_take`` up to t - 2 and for ``ks_start`` up to
       t - 3. It counts the opening blocks kept in registers, the store words being read and
       the blocks that leave the ring up to three cycles later.
   * - ``ks_open_ready``
     - out
     - 12
     - per sub-stream: opening block 7 of the latest prep was granted 5 or more cycles before,
       and E_K(J0) and blocks 0 to 6 before it, so that blocks 0 and 1 are out of the ring
       before the first take of a ``ks_start`` that keeps the rule below. Blocks granted before
       the start can still delay the window's first block past the opening by up to 8 cycles.
       Reflects every ``ks_prep`` up to t - 3.
   * - ``gh_valid``
     - in
     - 1
     - authenticated input DWs
   * - ``gh_data``
     - in
     - 64
     - lanes as on egress
   * - ``gh_dw_en``
     - in
     - 2
     - lanes holding a DW
   * - ``gh_ciph``
     - in
     - 2
     - per lane: 1 ciphertext (C), 0 prefix or header (A)
   * - ``gh_tlp_end``
     - in
     - 1
     - the beat holds the TLP's last DW for GHASH
   * - ``gh_win_end``
     - in
     - 1
     - the beat holds the window's last DW (its encrypted PCRC). Implies ``gh_tlp_end``.
   * - ``gh_spec``
     - in
     - 1
     - with ``gh_valid`` on a TLP's first GHASH beat: the prefix DW was sent with M and P clear
       because the TLP's close decision is pending
   * - ``gh_resolve``
     - in
     - 1
     - one-cycle pulse, outside the FIFO: the decision of the oldest unresolved speculative TLP
   * - ``gh_close``
     - in
     - 1
     - with ``gh_resolve``: 1 if that TLP closes its window
   * - ``gh_afull``
     - out
     - 1
     - set while fewer than 8 of the 16 FIFO entries are free. The top must not raise
       ``gh_valid`` in a cycle in which it sees ``gh_afull``.
   * - ``gh_tag_valid``
     - out
     - 1
     - one-cycle pulse per window, in window order, one cycle after the window's last digit
       step
   * - ``gh_tag``
     - out
     - 96
     - MAC = (GHASH XOR E_K(J0))[127:32]
   * - ``eng_idle``
     - out
     - 1
     - no key load, prep, window or tag in progress

The top must keep these rules:

* A ``ks_start`` follows the ``ks_prep`` of the same slot and IV and comes 2 or more cycles
  after the first cycle in which ``ks_open_ready[sub]`` is seen set. A ``ks_start`` without a
  matching prep is served, but every block of its window is made live.
* The first ``ks_take`` of a window comes 1 or more cycles after its ``ks_start`` and its first
  GHASH beat 2 or more. Until ``ks_avail`` accounts for the start, the takes of a window that
  matches its prep total at most 8 DWs (opening blocks 0 and 1), and those of one that does not
  wait for ``ks_avail``. After that, takes never exceed what ``ks_avail`` allows.
* Only one window is open at a time, so ``ks_end`` comes before the next ``ks_start``.
* A TLP's prefix and header DW0 reach ``gh_`` before the top needs keystream beyond the window's
  opening and one further block, since the engine reads M and Length there to bound the
  keystream that it makes.
* A GHASH beat holds DWs of one TLP only.
* ``gh_resolve`` for a speculative TLP comes before any GHASH beat of the next TLP, and at most
  4 resolutions wait for their TLPs in the engine.
* A ``ks_prep`` for a sub-stream replaces any earlier one for it. After ``key_load`` the top
  issues the preps of the affected sub-streams again once the key is valid. A key load waits for
  the prep blocks in flight to finish, and preps are held until its round keys are written.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - key load and traffic on the same slot
     - A load into the slot of the open window is refused with cause 1, and the window goes on.
       With no window open on the slot, the load is accepted and the slot's key-valid clears.
       A window is open from the cycle in which it opens until its last TLP is handed to
       egress. IDE TLPs of that slot accepted before the load use the old key. Those whose first
       beat is examined while the load runs are dropped and counted in DROP_STATE. Later ones
       use the new key. A KEY_CMD is refused with cause 1 if a window on its slot has opened by
       the cycle of its check, that cycle included. A window start on the slot waits while the
       command is checked, and if the load is accepted that TLP is dropped (DROP_STATE).
   * - key load into the idle set while the other set is in use
     - Accepted. Only the idle slot's key, counter, count-valid and latched fixed field change.
       Windows on the active set go on with their own counter, and their egress is unchanged.
   * - key-set switch during a window
     - The open window keeps its key set to its end. The first TLP examined after the change
       opens a new window on the new set, so the TLP being decided closes the open one. When
       the write and the decision fall in the same cycle, the order is free. A TLP already
       joined to the window, or one whose window has started while its first beat waits at
       ``tl_``, is sent in it with the old set. A new set without a valid key drops
       the sub-stream's IDE TLPs (DROP_STATE) from the next window on.
   * - stream disabled during a window
     - A TLP already joined to the window, or one whose window has started while its first beat
       waits at ``tl_``, is sent in it. No further TLP joins, so the window
       closes with the last TLP joined, and later IDE TLPs of the stream are dropped
       (DROP_STATE).
   * - register access during a reset
     - During ``tx_rst_n`` an access is not acknowledged and waits. It is executed after the
       release on the reset register values, unless it had already completed before the reset,
       in which case its write is cleared by the reset. During ``reg_rst_n`` requests are
       ignored and the access in flight is abandoned with no ``cfg_ack``. An abandoned write
       has been executed on the tx_clk side once or not at all, and firmware must read back or
       repeat it. The port returns to idle by itself. An access in the first cycle after either
       reset is executed normally.
   * - KEY_CMD while a load is busy
     - Refused with cause 4, and KEY_STATUS shows refused and busy together. The running load
       goes on and its slot's key-valid sets when it ends.
   * - write to FIXED after a key load
     - The register changes at once, but slots already loaded keep their latched field. The
       new value takes effect at the next load, new or continuing, of a slot of that stream.
   * - isolation during a TLP or its MAC
     - If the TLP's tag is already held, the TLP completes normally. Otherwise its remaining
       payload, PCRC and MAC positions are sent as zeros and its end beat carries
       ``ll_abort``. Its window is cut, the slot's count-valid clears and POWER bit 2 sets. The
       prefix and header already sent stay as sent. An M-clear TLP whose beats were all
       formatted before ``iso_req`` is seen may end with or without ``ll_abort``. A TLP that is
       still coming in after the engine is on again is sent as cut to its end.
   * - isolation with a window open and no TLP in flight
     - The window is left open. Count-valid of its slot clears and POWER bit 2 sets.
   * - isolation during a key load
     - The load is abandoned, and every key-valid flag clears once ``iso_req`` is seen.
   * - KEY_CMD and isolation
     - A load whose KEY_CMD is executed after ``iso_req`` is seen is refused with cause 3.
       Earlier loads are abandoned as above.
   * - TLP start and isolation
     - An IDE TLP whose first beat is accepted after ``iso_req`` is seen is dropped and counted
       in DROP_POWER. One accepted before it is seen, or in that cycle, is cut as above. Bypass
       TLPs pass throughout.
   * - COUNT_SEL write and COUNT_LO or COUNT_HI read
     - Accesses are executed in order, so a read after the write returns the new slot's
       counter. COUNT_LO and COUNT_HI are read separately and a window starting between the
       two reads may change the counter.
   * - two ``tl_`` TLPs and their windows
     - Windows are decided by the window rule from the beats visible at each decision. The
       receiver sees a legal sequence in every case: at most N TLPs per window, a long TLP
       closing its window, and one MAC per window in its last TLP.
