Specification
=============

headland-idetx is the PCIe IDE transmit encryptor of a Gen2 x2 endpoint. It sits between the
transaction layer and the link layer and takes one 64-bit TLP stream at 125 MHz. For IDE TLPs it
adds the IDE prefix, encrypts the payload with AES-256 in counter mode, authenticates prefix,
header and ciphertext with GHASH, and appends an encrypted PCRC and a 96-bit MAC to the last TLP
of each aggregation window. Other TLPs pass unchanged and in order with IDE TLPs. The block is
built in IHP SG13G2 with about 105,000 cells and 17 SRAMs. Its crypto engine is a hardened
partition on a switched supply, so bypass traffic keeps flowing while the engine is off.


Design
------

Levels and names
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - level
     - supply
     - contents
   * - ``ide_tx`` (top)
     - VDD
     - ingress, framer, bypass, slot table (counters, flags, latched fixed fields), PCRC, egress
       queues, register port, clamps, engine clock gate, power sequencer
   * - ``ide_engine``
     - VDD_SW
     - key expansion, 15 round-key banks, R round units and their scheduler, opening store,
       byte-lane rotator, GHASH

The number of round units is the parameter ``ROUND_UNITS`` (R), planned at 7. Indices are used
throughout as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - index
     - range
     - meaning
   * - stream ``st``
     - 0 to 3
     - IDE stream, from ``tl_stream``
   * - sub-stream code ``ss``
     - 0 to 2
     - 0 posted, 1 non-posted, 2 completion. Code 3 is illegal.
   * - sub-stream ``sub``
     - 0 to 11
     - ``st*3 + ss``
   * - key set ``k``
     - 0 to 1
     - two keys per sub-stream, one active at a time
   * - slot
     - 0 to 23
     - ``sub*2 + k``. Keys, counters, count-valid, key-valid and latched fixed fields are
       kept per slot.

Data flow
~~~~~~~~~

A TLP enters at the west edge on ``tl_``. The framer registers it, looks up its stream and slot,
and decides whether an IDE TLP is dropped. An accepted IDE TLP gets the one-DW prefix, which
shifts the TLP by one DW on egress. Prefix and header DWs go to GHASH as authenticated data.
Payload DWs are XORed with keystream that the engine delivers aligned to the lanes, and the
ciphertext goes both to egress and to GHASH. PCRC runs over the plaintext payload of the whole
window. When a window closes, the PCRC DW is encrypted with the window's next keystream DW and
authenticated like payload, GHASH finishes with the lengths block and E_K(J0), and the top 96
bits of the tag follow as the MAC. Bypass TLPs take the same framer pipeline with no prefix and
no engine access. Egress leaves at the east edge on ``ll_``.

The engine makes keystream on a ring of R round units. Each window has a 96-bit IV built from the
stream's fixed field and the slot's invocation counter. The first eight keystream blocks of each
sub-stream's next window (its opening) and that window's E_K(J0) are made ahead of time, so a
window starts without waiting for the ring.


Formats
-------

Byte and lane order
~~~~~~~~~~~~~~~~~~~

A 64-bit beat carries two DWs. Lane 0 (bits [31:0]) is the first DW in time and lane 1 (bits
[63:32]) the second. Within a DW the first byte on the wire is bits [31:24], as the PCIe TLP
figures draw it. A TLP always starts in lane 0, on ingress and on egress. Every beat but a
TLP's last holds two DWs (``dw_en`` = 11), and the last holds one or two (01 or 11).

A 128-bit GCM block made of DWs d0 to d3 (d0 first) is {d0, d1, d2, d3}, d0 in bits [127:96].
Keystream DW j (0 to 3) of block E is E[127-32*j -: 32]. A key is given as eight DWs, KEY[0] being
key bits [255:224], which are the first key bytes of FIPS 197.

TLP header
~~~~~~~~~~

The block reads only DW0 of the header. Fmt[0] (bit 29) set means a 4-DW header, else 3-DW.
Fmt[1] (bit 30) set means the TLP has data, and Length is bits [9:0], 0 meaning 1024 DW. Every
DW after the header up to the end beat is payload. The transaction layer must present IDE TLPs
whose extent matches Fmt and Length, with no digest DW. A TLP is short when its header and
payload together are at most 8 DW (4 ingress beats), and long otherwise.

IDE prefix
~~~~~~~~~~

An IDE TLP leaves with one prefix DW in front of its header.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - name
     - value
   * - [31:24]
     - type
     - 8'h92
   * - [23]
     - M
     - 1 when the TLP closes its window and carries PCRC and MAC
   * - [22]
     - K
     - key set of the window
   * - [21]
     - T
     - 0
   * - [20]
     - P
     - equal to M (PCRC included)
   * - [19:16]
     - sub-stream
     - sub-stream code ``ss``
   * - [15:8]
     - stream ID
     - STREAM_CTRL[st] bits [15:8], sampled when the TLP's first beat is accepted
   * - [7:0]
     -
     - 0

Egress of an IDE TLP is, in order: the prefix, the header DWs, the ciphertext payload DWs, and if
M is set, the encrypted PCRC DW and MAC DW0 to DW2. The MAC is tag[127:32], and MAC DW0 is
tag[127:96]. ``ll_ide`` is set with ``ll_sop`` of every IDE TLP. Bypass TLPs leave with no
prefix and ``ll_ide`` clear.

Keystream and IV
~~~~~~~~~~~~~~~~

The IV is fixed[31:0] || count[63:0], 96 bits. fixed is the slot's latched fixed field and count
is the slot counter value that the window takes at its start. J0 is IV || 32'd1, and payload
counter block i (i = 0, 1, 2, ...) is IV || (i + 2). A window's keystream is one DW stream taken
from blocks 0, 1, 2 and onward. It covers the payload DWs of all the window's TLPs in order and
then the PCRC DW, so a partial block carries over to the window's next TLP.

PCRC
~~~~

The CRC is the CRC-32 of zlib (reflected polynomial 0x04C11DB7, initial value and final XOR
0xFFFFFFFF) over the window's plaintext payload bytes in wire order, across all its TLPs. Before
encryption the PCRC DW is {crc[7:0], crc[15:8], crc[23:16], crc[31:24]}, so its first wire byte
is crc[7:0]. A window with no payload at all has crc = 0.

GHASH input
~~~~~~~~~~~

GHASH runs in the field of GCM (NIST SP 800-38D, section 6.3) with H = E_K(0^128). The input of
a window is, in order:

1. for each TLP, its A segment (prefix and header DWs) zero-padded to a multiple of 128 bits, then
   its C segment (ciphertext payload DWs, and for the window's last TLP the encrypted PCRC DW)
   zero-padded to a multiple of 128 bits. A TLP with an empty C segment adds no C block.
2. the lengths block, the 64-bit bit count of all A DWs followed by the 64-bit bit count of all C
   DWs, both without padding.

The tag is GHASH XOR E_K(J0). A one-TLP window is exactly AES-256-GCM with 96-bit IV,
A = prefix || header, P = payload || PCRC and a 96-bit tag, for every length. GHASH takes one
64-bit digit per cycle. The window's last data block is multiplied by H squared and the lengths
block's product with H comes from a narrow multiplier beside the digit multiplier, so the
lengths block costs no digit step. A window's first A segment of 5 DW takes its first block
times H squared, so its zero digit is skipped. A 256-byte write in a one-TLP window therefore
takes 3 + 34 = 37 digit steps with a 4-DW header and 2 + 34 = 36 with a 3-DW header.


Windows
-------

Window rule
~~~~~~~~~~~

A window is a run of IDE TLPs of one stream, sub-stream and key set, at most N long. N (1 to 8)
is set per stream. Only one window is open at a time in the block. A TLP closes its window
(M = 1) when any of these holds:

* the window's TLP count reaches N with this TLP,
* the TLP is long,
* the ingress beat right after its end beat is not visible, at the moment the TLP's prefix is
  decided, as the first beat of an IDE TLP that would join the window.

A TLP joins an open window when it has the window's stream and sub-stream, the sub-stream's
active set equals the window's key set, and it passes the ingress drop checks other than the
counter checks. A long TLP may join an open window as its last TLP. Window state is never left
open with no TLP coming, because a TLP that cannot see its successor closes.

Look-ahead and the prefix decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a long TLP, or one that reaches N, the decision is known from its first beat. For a short
TLP the decision waits until its own end beat has been accepted and is made in the next cycle
from what ``tl_`` shows then (or from the framer's ingress buffer when the successor is already
there). The successor's drop checks are made in the same cycle, and a successor that would be
dropped does not keep the window open. Once a successor has kept the window open it is committed
to that window, so it must be accepted even if a register changes before its first beat is
taken.

The key set of a window is the active set sampled when its first TLP is accepted. A change of
STREAM_CTRL's active set while a window is open takes effect at the sub-stream's next window.
The first TLP examined after the change no longer joins, so the open window closes with the TLP
being decided.

Ingress drops
~~~~~~~~~~~~~

An IDE TLP that is dropped is consumed whole (``tl_ready`` stays high for its beats) and
nothing of it reaches egress. The checks are made when its first beat is accepted, in the order
below, and the first that applies counts it. Counters saturate at 16'hFFFF.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - order
     - condition
     - counted in
   * - 1
     - sub-stream code 3
     - DROP_TAG
   * - 2
     - stream not enabled
     - DROP_STATE
   * - 3
     - engine off (``eng_on`` low) or isolation requested
     - DROP_POWER
   * - 4
     - active slot without a valid key
     - DROP_STATE
   * - 5
     - opening a window: slot count-valid clear, or slot counter all ones
     - DROP_STATE

A TLP that joins an open window is not subject to check 5. Bypass TLPs are never dropped.


Keystream
---------

R round units form a ring. At R = 7 a block passes the ring twice, unit u doing rounds u + 1 and
u + 8, one round per unit per cycle, so one block leaves every two cycles after 14 cycles of
rounds. For R from 4 to 7 a block passes ceil(14/R) times and the ring accepts one block every
ceil(14/R) cycles. Round key 0 is added at the ring entry.

Bank r (r = 0 to 14) holds round key r of slot s at rows 2s (bits [127:64]) and 2s + 1 (bits
[63:0]). Each round has a 128-bit key register with a slot tag. It is loaded from its bank only
when the slot of the block arriving at that round differs from the tag, and the read is issued
early enough that a slot change costs no ring cycle. Rows 48 to 63 of banks 0 to 11 are the
opening store of sub-stream ``sub`` = bank number (8 blocks, two rows each). Rows 48 to 63 of
banks 12 to 14 hold, for each sub-stream, H of its latest prepared slot and E_K(J0) of its
latest prepared window.

A prep (``ks_prep``) for a sub-stream makes, in this order, H of the slot if the stored H is not
that slot's, then E_K(J0) of the IV, then the opening blocks 0 to 7. ``ks_open_ready[sub]`` sets
when E_K(J0) is written. The scheduler serves, in priority order, blocks 8 and onward of the open
window while its keystream buffer has room, then preps in arrival order. A newer prep for a
sub-stream replaces an older one. The framer issues the prep for a sub-stream's next window as
soon as that window's IV is known, which is when the current window on that sub-stream starts,
or after a key load or a change of active set.

At ``ks_start`` the engine reads the opening of ``ks_sub`` if it was made for the same slot and
IV, and otherwise makes every block live. Opening words not yet written when the window starts
are forwarded from the ring. The engine loads H and E_K(J0) of the window into GHASH at
``ks_start``. ``ks_end`` drops what is left of the window's keystream and the ring's blocks in
flight for it.

A key load clears every round-key register's slot tag and holds blocks of that slot until its
expansion ends. It invalidates the stored H, E_K(J0) and openings made with that slot, whose
``ks_open_ready`` bits clear, and the framer prepares again once the key is valid.


Egress queues and throttle
--------------------------

The header queue (256x64) and the payload queue (512x64) are single-port SRAMs behind a bypass.
While ``ll_ready`` holds, beats pass through two registers (the pass register and the ``ll_``
output register) and the SRAMs are idle. When the link stalls, beats spill into the SRAMs.
Prefix, header, PCRC and MAC beats (``fo_hdr`` set) go to the header queue, and ciphertext and
bypass payload to the payload queue, with their order kept. Draining reads one beat per cycle from one SRAM, and
while a queue drains its writer waits, so egress stays at full rate and ingress sees the stall.

The framer throttles ingress by holding a TLP's first beat, never a later beat. The backlog B
is the number of egress beats owed for TLPs whose first beat has been accepted and that have not
yet left on ``ll_``. It counts every prefix, header, payload, PCRC and MAC beat that those TLPs
will produce (a short TLP counts as closing until it is decided) and includes ``eg_backlog``.
The framer holds a TLP's first beat in any of these cases:

* B is above 8 beats, the band derived below,
* the TLP is an IDE TLP and the GHASH digit steps owed for accepted TLPs, retired at one per
  cycle, exceed 8,
* the TLP opens a window and ``ks_open_ready[sub]`` is clear,
* the TLP opens a window and its keystream is not yet at hand. The framer issues ``ks_start``
  while the first beat is held and takes it only when keystream for its first payload beat
  will be at hand when that beat leaves the ingress register. With the engine's port latencies
  this is 2 cycles after ``ks_start`` for a 4-DW header and 3 cycles for a 3-DW header.

Later beats may wait only for keystream or GHASH space, which must not happen in the targeted
traffic. The framer takes a window's last keystream DW (for the PCRC) no later than the cycle of
the end beat, so that ``ks_end`` follows in the next cycle and the next window's ``ks_start`` can
be issued as soon as its first beat is seen.

The band is derived from the latency chain below. A TLP whose first beat is accepted in cycle a
with backlog B has its egress beats on ``ll_`` from cycle a + B + 1 onward, one per cycle, as
long as B is at least 3 (the pipeline's own depth to ``ll_``). Its last MAC beat then leaves at
L = B + 1 + (E - I) cycles after its end beat, where E and I are its egress and ingress beats.
A closing TLP grows by E - I = 3 beats when header and payload hold an even number of DWs and by
2 when odd. The MAC's first beat must not reach the head of egress before the tag, so that
egress never waits for it, and that needs B of at least 8 for growth 3 and at least 8 for growth
2 (the tag comes one cycle earlier there). L of at most 12 needs B of at most 8 for growth 3 and
at most 9 for growth 2. The band is therefore 8 beats. In the workload (back-to-back 256-byte
writes, 4-DW headers) each TLP is accepted exactly when B falls to 8, 37 cycles apart, and
egress is busy in every cycle.


MAC latency
-----------

Latency is counted from the cycle in which the window's last payload beat (the end beat of its
last TLP) is first presented on ``tl_`` to the cycle of the last MAC beat on ``ll_``, with egress
always ready. The target is 12 cycles. The chain below counts every register for a window
ending in a long TLP, here a 256-byte write with a 4-DW header, with nothing ahead beyond the
band. These figures are to be confirmed by the testbench's ``latency`` run.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - register holding the data
   * - 0
     - end beat on ``tl_``, accepted (later beats are never held)
   * - 1
     - framer ingress register (plaintext), with the beat's keystream at hand
   * - 2
     - framer output and GHASH feed registers (``fo_``, ``gh_``): egress beat with payload DWs
       61 and 62, keystream XORed and lanes shifted on the way. CRC register holds the final CRC.
   * - 3
     - ``fo_`` and ``gh_``: egress beat with payload DW 63 and the encrypted PCRC
       (``gh_win_end``)
   * - 4
     - engine ``gh_`` input register
   * - 5
     - GHASH FIFO head, digit step of payload DWs 62 and 63
   * - 6
     - digit step of the encrypted PCRC
   * - 7
     - digit step of the last block's zero digit (last block times H squared)
   * - 8
     - GHASH tag register, driving ``gh_tag`` and ``gh_tag_valid``
   * - 9
     - ``fo_``: beat with MAC DW0 and DW1
   * - 10
     - egress pass register
   * - 11
     - ``ll_``: MAC DW0 and DW1
   * - 12
     - ``ll_``: MAC DW2, the last MAC beat

The chain binds each unit as follows. The framer presents the beat with a window's last DW to
``gh_`` at most 3 cycles after the end beat. GHASH raises ``gh_tag_valid`` at most 2 cycles after
the digit step that consumes the window's last DW, and at most 5 cycles after that DW's beat was
at ``gh_``. The framer puts the MAC into ``fo_`` in the cycle after it sees ``gh_tag_valid``, and
egress adds two registers. For every long last TLP the tag comes at most 8 cycles after the end
beat and, with B at the band, L is at most 12.

For a window that ends in a short TLP the chain starts at the prefix decision, one cycle after the
end beat. The prefix reaches ``gh_`` at cycle 2, and GHASH then does that TLP's own s digit
steps (its A and C segments) before the tag, so L = 8 + s. s is 4 for a 3-DW header with up to 3
payload DWs, 5 for a first 4-DW header with up to 3 payload DWs, 6 for a 3-DW header with 4 or 5
payload DWs, and up to 8 for a 4-DW header that is not the window's first. Only s = 4 meets 12
cycles, so a short last TLP with s above 4 misses the target by s - 4 cycles. This is open and
is reported by the ``latency`` run as ``mac_latency_max``.


Counters and keys
-----------------

Each of the 24 slots has a 64-bit invocation counter, a count-valid flag, a key-valid flag and a
latched fixed field. A window takes its slot's counter value at its start, and the counter then
increments. A slot whose counter is all ones opens no more windows (its IDE TLPs are dropped and
counted) until a new-key load.

A key load is started by writing KEY_CMD with the slot and the continue bit, after the key is
staged in KEY[0] to KEY[7]. It is checked in the order below and the first cause that applies
refuses it.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - order
     - cause
     - condition
   * - 1
     - 5
     - slot 24 or above
   * - 2
     - 3
     - engine off or isolation requested
   * - 3
     - 4
     - a key load is in progress
   * - 4
     - 1
     - a window is open on that slot
   * - 5
     - 2
     - continuing load while the slot's count-valid is clear

An accepted load latches FIXED[st] into the slot, clears the slot's key-valid, and sends the key
to the engine. A new-key load (continue bit 0) sets the counter to 1 and count-valid to 1. A
continuing load keeps both. Key-valid sets when the engine's expansion for that load ends
(``key_busy`` falls), and KEY_STATUS then shows the load done. A load changes only its own slot,
so a load into the idle key set leaves the other set's counter and traffic alone.

count-valid clears on ``tx_rst_n`` and when isolation cuts a window of that slot or finds one
open. The engine's power cycle clears every key-valid flag but keeps counters and count-valid,
so keys reloaded with a continuing load after a clean power cycle continue their counts. A
continuing load is refused while count-valid is clear, so that no IV repeats under one key after
a reset or a cut.


Resets
------

Both resets are active low, asserted asynchronously and released synchronously through a reset
synchronizer in their own clock domain. The engine reset ``eng_rst_n`` comes from the power
sequencer.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - clears
     - ports while asserted
   * - ``tx_rst_n``
     - framer, queues, slot table (every key-valid and count-valid, counters to 0), registers to
       their reset values, drop counters, the tx_clk side of the register port. The sequencer
       returns to clamped with the engine in reset and its clock stopped, and powers the engine
       up again after the release when ``pwr_good`` is high and ``pwr_iso_en`` low.
     - ``tl_ready`` low, ``ll_valid`` low, ``ll_`` outputs 0. A cfg access is not acknowledged
       and waits for the release.
   * - ``reg_rst_n``
     - reg_clk side of the register port. The access in flight is abandoned with no
       ``cfg_ack``. The tx_clk side and traffic are unchanged.
     - ``cfg_ack`` low, ``cfg_rdata`` 0, ``cfg_req`` ignored
   * - ``eng_rst_n``
     - every engine register. Bank contents stay but are unused until keys are reloaded.
     - engine outputs are clamped to 0 at the top

A tx_clk reset alone cuts any TLP on egress with no end, so the link layer's transmit side must
be reset with it. An access in flight when ``tx_rst_n`` is asserted either completed before the
reset, and its write is then cleared by it, or is executed after the release. It is acknowledged
once in both cases. An access whose ``cfg_req`` rises in the first cycle after either reset ends
is executed normally.

Each minimum length covers the reset's own domain and the other domain's part of the four-phase
handshake. For ``tx_rst_n``, the tx_clk side needs its reset synchronizer (2 cycles) and the SRAM
read pipelines, whose registers have no reset and are flushed by clocking with requests low (2
cycles), and this is doubled to 8 cycles. The reg_clk side must see the acknowledge fall through
its synchronizer and state register (3 reg_clk cycles) and drop a request that an earlier
acknowledge completed (1 more) before the tx_clk side samples the request again. For
``reg_rst_n``, the reg_clk side needs its reset synchronizer and a flushed acknowledge
synchronizer (4 reg_clk cycles). The tx_clk side needs 3 tx_clk cycles to see the request fall
and drop its acknowledge, and this is taken as 8 so that the acknowledge is low before the reg_clk
side samples it again.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - minimum length
     - at 125 MHz and 50 MHz
   * - ``tx_rst_n``
     - 8 tx_clk cycles and 4 reg_clk cycles
     - 80 ns
   * - ``reg_rst_n``
     - 4 reg_clk cycles and 8 tx_clk cycles
     - 80 ns

After the release the reg_clk side also waits until it sees the acknowledge low before it accepts
a request, so a shorter reset delays the first access but does not corrupt it.


Power
-----

Power-down is requested with ``pwr_iso_en``. The sequencer synchronizes it (two flops) and passes
it to the framer as ``iso_req``. The framer then stops taking keystream. The rest of an IDE TLP
in flight, whose first beat was accepted, is sent with zeros in its payload, PCRC and MAC
positions and ends with ``ll_abort``, unless its tag is already held, in which case it completes
normally. Later IDE TLPs are dropped and counted in DROP_POWER. A window that is cut, or left
open with no TLP to close it, clears its slot's count-valid and sets POWER bit 2. A key load in
progress is abandoned, and its slot's key-valid stays clear. Bypass TLPs pass throughout. When
no window is open and no keystream take is outstanding, the framer raises ``iso_ack``. The framer
does not wait for ``gh_tag_valid`` after ``iso_req``. The sequencer then sets the clamps, closes
the engine clock gate and asserts the engine reset, one step per cycle. With the last step it
clears every key-valid flag and drops ``eng_on``.

The minimum time from ``pwr_iso_en`` rising to the supply switching off is 24 tx_clk cycles
(192 ns). The chain is at most 3 cycles of synchronizer, 1 for ``iso_req``, 4 for the framer to
end the window and let its last takes return, 1 for ``iso_ack`` and 3 sequencer steps, 12 in all,
and the figure doubles it. Firmware can also poll POWER bit 0, which reads 0 once the sequence
is done.

Power-up starts when the synchronized ``pwr_good`` is high with ``pwr_iso_en`` low. The
sequencer opens the engine clock gate, releases the engine reset through its synchronizer two
cycles later, releases the clamps four cycles after that, and raises ``eng_on``. The clamps are
released last so that the top sees nothing from the engine before the engine has been clocked
in reset. Firmware then reloads keys.

Every engine output passes an AND clamp (enable high passes) in the top. The clamp enable is a
sequencer flop on VDD that resets to clamped and holds its value without a clock. In test mode
the clamp enable is ``pwr_iso_en`` alone, which the tester holds low. The engine reset then
follows ``tx_rst_n`` through the reset synchronizer's test bypass and ignores ``pwr_good``. The
clock gate's test enable is ``test_mode``.


Modes and clocks
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - mode
     - levels
     - clocks
   * - ``func_on``
     - top, engine
     - tx_clk 8 ns, reg_clk 20 ns, asynchronous to each other
   * - ``func_off``
     - top
     - as ``func_on``, engine outputs clamped to 0
   * - ``scan_shift``
     - top, engine
     - both clock ports at 25 MHz (40 ns), ``test_mode`` and ``scan_en`` high

Every register takes the rising edge. Uncertainty is 3% of the period for setup (0.24 ns on
tx_clk, 0.6 ns on reg_clk) and 50 ps for hold. Timing closes at the slow corner (1.08 V, 125 C)
with 5% OCV, and hold also at the fast corner. Every crossing between reg_clk and tx_clk goes
through the register port's handshake with two-flop synchronizers. ``pwr_iso_en`` and
``pwr_good`` are asynchronous and are synchronized into the sequencer.


Floorplan and clocking
----------------------

Sizes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - size
   * - 64x64 bank (RM_IHPSG13_1P_64x64_c2_bm_bist)
     - 784.48 x 64.36 um, 0.0505 mm2, 15 instances 0.757 mm2
   * - header queue (RM_IHPSG13_1P_256x64_c2_bm_bist)
     - 784.48 x 118.78 um, 0.093 mm2
   * - payload queue (RM_IHPSG13_1P_512x64_c2_bm_bist)
     - 784.48 x 191.34 um, 0.150 mm2
   * - SRAM total
     - 1.00 mm2
   * - cells after repair (estimate)
     - 2.0 mm2, of which 0.25 mm2 in the top and 1.75 mm2 in the engine
   * - core at 62% starting utilization
     - 3.0 / 0.62 = 4.84 mm2, at 1.6 to 1 about 2.78 x 1.74 mm
   * - core chosen
     - 2.80 x 1.75 mm = 4.90 mm2, 61% utilization

The outline is fixed at RTL freeze from trial placement.

Top band
~~~~~~~~

The always-on logic forms a band 0.35 mm high along the north edge (0.98 mm2). The two queue
SRAMs sit side by side against the north edge in its east part, pins facing south. Side by side
they need 2 x 784.48 um plus spacing, about 1.60 mm, so they run from about x = 1.18 mm to the
east edge and pass the die's center. The register port, power sequencer and scan pins therefore
lie in the west half under their pins on the north edge. Ingress, framer, PCRC and the slot
table run from the west edge toward the center. Egress fills the strip below the queues (159 um
under the 512x64 and 231 um under the 256x64) and the east end of the band. The band holds 0.25
mm2 of cells and 0.24 mm2 of SRAM, about 50%, which leaves room for the engine's port wires.
Clamps and the engine clock gate sit in the band directly above the engine's ports.

Engine region
~~~~~~~~~~~~~

The engine fills the rest, 2.80 x 1.40 mm (3.92 mm2), with every port on its north edge. It holds
0.757 mm2 of banks and 1.75 mm2 of cells, 64% of its area and 55% of the area free of banks. The
bank pins lie along one long edge, so banks face the unit that reads them across that edge. The
region is divided into three columns 784.48 um wide, one bank wide, with two channels of about
224 um between them for the ring buses, and each column into three tiles 467 um high. A round
unit tile has bank i + 1 at one long edge and bank i + 8 at the other, both with pins toward
unit i in the 339 um between them. Seven tiles hold the round units in ring order. GHASH takes
the middle column's north tile, under the ``gh_`` ports. The remaining tile holds key expansion,
bank 0 and the ring entry. The rotator, scheduler and port registers lie in the channels near
the north edge.

Pins and supplies
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 20 20

   * - interface
     - edge
     - prefix
     - clock
     - port budget
   * - ingress from the transaction layer
     - west, within the band
     - ``tl_``
     - tx_clk
     - 3.2 ns in and out
   * - egress to the link layer
     - east, within the band
     - ``ll_``
     - tx_clk
     - 4.0 ns in and out
   * - register port
     - north
     - ``cfg_``
     - reg_clk
     - 9.0 ns in and out
   * - isolation enable, power-good
     - north
     - ``pwr_``
     - asynchronous
     - none
   * - clocks and resets
     - north
     - ``tx_clk``, ``reg_clk``, resets
     -
     -
   * - scan
     - north, west of the register port
     - ``scan_``, ``test_mode``
     - both
     - 40 ns shift

VDD, VDD_SW and VSS enter at five TopMetal1 taps per net on the north and south edges, fed from
the chip's TopMetal2 straps. The block draws no TopMetal2. The top's grid runs TopMetal1 straps
north to south over the whole die. VDD_SW and VSS straps drop onto the engine's Metal5 power
straps, and VDD straps pass over the engine unconnected to feed the band and the queues. The
engine routes on Metal1 to Metal5, with its supply pins on Metal5.

The static IR limit is 2% at 1.25 times the power of the workload, which is 1.6% at 1.0 times.
Drops on VDD_SW through the top's straps and the engine's grid add, so each level gets 0.8% at
1.0 times. Supply current density may be at most 70% of the DC limit at 1.25 times, which is 56%
at 1.0 times.

Clocking
~~~~~~~~

tx_clk enters on the north edge. The top's tree drives the always-on registers, the queue SRAMs
and the engine clock gate, which sits at the engine's north edge in the band. The engine's tree
starts behind the gate. Insertion delay must be at most 3.0 ns to every register and SRAM in both
domains, and the top balances its own leaves to the engine's latency (gate plus engine tree,
estimated at 2.2 to 2.5 ns at the slow corner), so that the ports between the levels see no skew
beyond the tree's own. reg_clk has its own small tree in the west of the band.


Budgets
-------

Cells
~~~~~

The aim is about 105,000 synthesized cells. The first synthesis counts each unit and sets R
within 4 to 7 to come nearest the aim. If R falls below 7, the throughput target is restated
for that R.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - unit
     - level
     - cells
   * - round units, 7 x 8,500
     - engine
     - 59,500
   * - round-key registers and tags
     - engine
     - 3,500
   * - GHASH (digit multiplier, squaring network, length multiplier, FIFO)
     - engine
     - 14,000
   * - key expansion
     - engine
     - 2,500
   * - rotator and keystream buffer
     - engine
     - 3,000
   * - scheduler, opening store control, port registers
     - engine
     - 4,500
   * - SRAM output registers and fanout buffers
     - engine
     - 5,000
   * - slot table (counters, flags, latched fixed fields)
     - top
     - 5,000
   * - framer datapath (ingress, XOR, shift, PCRC, MAC insertion)
     - top
     - 4,500
   * - egress queues
     - top
     - 1,500
   * - register port and key staging
     - top
     - 1,300
   * - sequencer, clamps, synchronizers
     - top
     - 700
   * - total
     -
     - 105,000

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 16 14

   * - one 256-byte write, one-TLP windows
     - ingress beats
     - GHASH steps
     - ring cycles
     - egress beats
     - egress busy
   * - 4-DW header
     - 34
     - 37
     - 36
     - 37
     - 100%
   * - 3-DW header
     - 34
     - 36
     - 36
     - 36
     - 95%

The ring cycles are 18 blocks at R = 7: blocks 8 to 16 of the window (65 DW need 17 blocks, of
which the opening gave 8) and the next prep of that sub-stream (E_K(J0) and 8 opening blocks).
H is made only after a key change. Egress binds at R = 7 with 4-DW headers, and the target is
at least 99% busy. With 3-DW headers a TLP leaves only 2 spare ingress cycles, but the next
window's first beat is seen one cycle after the end beat, ``ks_start`` follows a cycle later, and
the first beat can be accepted only 3 cycles after ``ks_start``. TLPs are then accepted 38 cycles
apart and egress is busy 36 of 38 cycles.
Below R = 7 the ring binds at one block per ceil(14/R) cycles, 54 cycles per window at R = 4 to 6.

Boundaries and SRAM paths
~~~~~~~~~~~~~~~~~~~~~~~~~

Every engine port is registered inside the engine, inputs captured at the port and outputs
driven from registers. 3.0 ns of each 8 ns period is left to the top's side of every boundary
path (launch register, clamp and wire), and the engine's side gets the rest less uncertainty.

SRAM clock to data out at the slow corner is 5.2 to 5.5 ns for the 64x64 and 256x64 and 6.4 to
6.7 ns for the 512x64. Every SRAM output is therefore registered right beside its macro, and a
read is issued two cycles before its data is used. The payload queue's read path then has about
8.00 - 0.24 - 1.05 x 6.7 - 0.2 = 0.5 ns of slack for the setup and wire of that one register.
Address and data inputs need hold repair, about 0.9 ns on the address at the slow corner, with
0.1 ns of margin.

The GHASH digit step (64 x 128 multiply, reduction and accumulate) is one cycle by requirement,
estimated at about 6.5 ns at the slow corner between registers.


Verification plan
-----------------

The reference model is a transaction-level Python model of the whole block. It takes TLPs (with
the observed adjacency of each TLP to its successor) and register writes, and gives egress TLPs
with prefix, ciphertext, PCRC and MAC, the windows as the window rule decides them, drops,
counters per slot, key rules and the isolation cut. It has its own AES-256 and GHASH. Its
self-test checks AES-256 against the example of FIPS 197, appendix C.3, and one-TLP windows of
many random lengths against AES-256-GCM from the Python ``cryptography`` package, and a
multi-TLP window's keystream against AES in counter mode. It also writes the vector files that
the testbench's ``vectors`` run reads.

The window and counter protocol is model-checked in Murphi before its RTL, with a message model
and a cycle-level model of the framer's window state. Each counterexample becomes a test case
for the testbench.

The self-checking top-level testbench is written from this specification. It acts as a
receiver, checking window legality, ciphertext, PCRC and MAC against its own reference, order,
drop counts and that no egress bit is unknown. It runs in Verilator and in the four-state
simulator.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - content
   * - ``workload``
     - back-to-back 256-byte posted writes, 4-DW headers, two streams alternating, all
       encrypted, egress always ready. Prints ``FIGURE egress_busy_pct`` and gives the activity
       for power.
   * - ``latency``
     - windows of 1 to 8 TLPs, short and long, back-to-back and after idle, egress ready. Prints
       ``FIGURE mac_latency_max``.
   * - ``one_stream``
     - one stream, N = 1 and N = 2, long and short TLPs back to back. Prints its busy figure.
   * - ``headers3``
     - the workload with 3-DW headers
   * - ``bypass_mix``
     - bypass and IDE TLPs mixed, order kept
   * - ``backpressure``
     - worst-case ``ll_ready`` patterns, queues filling and draining
   * - ``keys``
     - key loads and key-set switches under traffic, loads into the idle set, reload of a slot,
       continuing loads, every refusal cause, FIXED written after a load
   * - ``illegal``
     - sub-stream code 3 on every stream, disabled streams, no valid key
   * - ``isolation``
     - ``pwr_iso_en`` raised in each cycle of a TLP and of its MAC
   * - ``power_cycle``
     - power down and up with key reload, new-key load needed after a cut window
   * - ``resets``
     - each reset alone in mid-traffic and both together at the minimum length, from a random
       start state, in each cycle of a register transfer, and an access in the first cycle after
       each reset
   * - ``vectors``
     - the reference model's vectors, egress compared word for word

The flow adds these checks of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - content
   * - floorplan check script
     - utilization, keep-outs, pin sides, macro orientation, scan chains and routing layers
       against this specification
   * - scan shift simulation
     - shift through every chain, engine chains included, with ``pwr_good`` low
   * - four-state reset simulation
     - no control output is unknown after reset
   * - domain-off netlist simulation
     - engine off with its outputs unknown: no always-on output is unknown and bypass TLPs pass.
       After power-good and key reload, encrypted output matches the model.
   * - placed timing
     - trial netlist placed, setup at the slow corner, SRAM and boundary paths
   * - flat timing
     - both levels together with their parasitics
   * - insertion delay, current density, clock-path slew
     - measured on the final layout against the targets above
