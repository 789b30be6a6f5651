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

The number of round units is the parameter ``ROUND_UNITS`` (R). It is 4, the value that came
nearest the cell target after the first synthesis (Budgets). Indices are used throughout as
follows.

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
     - STREAM_CTRL[st] bits [15:8], read when the prefix is formatted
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
lengths block costs no digit step. Every A segment of 5 DW (a TLP with a 4-DW header) takes its
first block, with the hash so far XORed in, times H squared, and its fifth DW as a one-digit
block times H, since ((Y XOR A1) H XOR A2) H = (Y XOR A1) H^2 XOR A2 H. Its zero digit is
skipped, so the segment costs 3 digit steps instead of 4. A 256-byte write in a one-TLP window
therefore takes 3 + 34 = 37 digit steps with a 4-DW header and 2 + 34 = 36 with a 3-DW header,
and each further TLP of a window with a 4-DW header saves one step.

GHASH reads its input from a FIFO of 16 beats, and a beat never holds DWs of two TLPs. An empty
FIFO passes the beat at the engine's ``gh_`` input register straight to block assembly. A digit
is stepped as soon as its DWs are present where the block's form is already certain: both
digits of an A block, and the high digit of a C block that more ciphertext follows in a TLP
whose close decision was known at its first digit step (a speculative TLP whose resolution
comes later takes no early C step up to its end). Other blocks are stepped when they leave assembly. A first
block whose digits were all stepped ahead leaves without a step, and the one-digit block of the
fifth header DW is stepped from the beat in that cycle. The tag is formed from the product of
the window's last digit step, XORed with the lengths product and E_K(J0), and registered in the
engine's ``gh_tag`` output register one cycle after that step.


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
active set equals the window's key set, its stream is enabled, and the engine is on with no
isolation requested. A long TLP may join an open window as its last TLP. Window state is never
left open with no TLP coming, because a TLP that cannot see its successor closes.

A window stays open for new TLPs until its last TLP is handed to egress, which is when the
framer issues ``ks_end``. Only then may the next window open, and key loads into the window's
slot are refused until then.

Look-ahead and the prefix decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a long TLP, or one that reaches N, the decision is known from its first beat. For a short
TLP the decision waits until its own end beat has been accepted and is made in the next cycle
from what ``tl_`` shows then (or from the framer's ingress buffer when the successor is already
there). The successor's drop checks are made in the same cycle, and a successor that would be
dropped does not keep the window open. Once a successor has kept the window open it is committed
to that window, so it must be accepted even if a register changes before its first beat is
taken.

A window starts while its first TLP's first beat waits at ``tl_``, as soon as no other window is
open, the sub-stream's opening is ready and the TLP passes its drop checks. The beat can be held
for some cycles after the start (Egress queues and throttle). From its start the TLP is
committed to the window, as a joined successor is. It is sent in the window with the key set, N
and count sampled at the start, even if firmware disables the stream or switches the key set
before its first beat is accepted. Only isolation still drops it, and the window is then
withdrawn (Power).

The key set of a window is the active set sampled when the window starts. A change of
STREAM_CTRL's active set while a window is open takes effect at the sub-stream's next window.
The first TLP examined after the change no longer joins, so the open window closes with the TLP
being decided. A TLP that was already joined keeps the window's key set.

Speculative prefix
~~~~~~~~~~~~~~~~~~

A short TLP's close decision comes one cycle after its end beat, but GHASH does not wait for it. The
framer sends the TLP to ``gh_`` as it arrives, with M and P clear in GHASH's copy of the prefix
and ``gh_spec`` set on its first GHASH beat, and holds the TLP's egress beats until the
decision. It then pulses ``gh_resolve``, with ``gh_close`` set if the TLP closes its window,
before any GHASH beat of the next TLP. The prefix on egress always carries the true M. An end
beat that holds two DWs is formatted before the decision, and the beat after it, which holds the
encrypted PCRC if the TLP closes, waits for the decision. An end beat that holds one DW waits
for the decision itself, because it is the TLP's last beat unless the TLP closes.

When a speculative TLP turns out to close, its prefix block differs from the one hashed by the
correction block D, which has only bits 23 (M) and 20 (P) of the block's first DW set (the
coefficients of x^8 and x^11 in GCM's bit order). In Horner form the hash after c completed
blocks of the TLP, counted from the prefix's block, changes by D times H^c. GHASH applies it as
Y = Y XOR D*H^c for c = 0, 1 or 2 (D XORed into the block's input, D times H, or D times H
squared, each a linear network of H or H squared), and does not complete a third block of a
speculative TLP before its resolution has arrived. When a TLP's A segment of 5 DW (any TLP
with a 4-DW header) takes the H squared form, that segment counts as c = 2 once its steps are
done. Resolutions wait in a queue of 4 in the engine and are matched to speculative TLPs in
order.

Ingress drops
~~~~~~~~~~~~~

An IDE TLP that is dropped is consumed whole (``tl_ready`` stays high for its beats) and
nothing of it reaches egress. The checks, and the sampling of the enable, are made in the cycle
before the first beat is taken. They are made in the order below, and the first that applies
counts it. Counters saturate at 16'hFFFF.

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
     - engine off (``eng_on`` low) or isolation requested
     - DROP_POWER
   * - 3
     - stream not enabled
     - DROP_STATE
   * - 4
     - active slot without a valid key
     - DROP_STATE
   * - 5
     - opening a window: slot count-valid clear, or slot counter all ones
     - DROP_STATE

Checks 3, 4 and 5 apply only to a TLP that opens a window, and no longer once its window has
started (Window rule). A TLP that the look-ahead has joined to an open window is sent in it, with
the window's key set and count, even if firmware disables the stream or switches the key set
before its first beat is taken. It is dropped only under check 2, which cuts the window, or, for
a TLP whose own window has started, withdraws it. Bypass TLPs are never dropped.


Keystream
---------

Four round units form a ring. A block passes the ring four times, unit u doing rounds u + 1,
u + 5, u + 9 and u + 13 (units 2 and 3 do three rounds), one round per unit per cycle. Round key 0
is added at the ring's entry. A block granted in cycle g enters unit 0 in cycle g + 3, comes back
to it in cycles g + 7, g + 11 and g + 15, and leaves the ring after round 14 in cycle g + 17.

A block that goes round holds unit 0's entry 4, 8 and 12 cycles after it entered, so the
scheduler grants a block only where no block was granted 4, 8 or 12 cycles before, and never in
the cycle after a grant. Each entry phase (cycle mod 4) then takes one new block in every 16
cycles, and the ring makes up to one block per 4 cycles. From an empty ring with blocks always
waiting the grants fall at cycles 0, 2, 5 and 7 of every 16, so consecutive blocks are 2, 3 or 9
cycles apart. Grants 5 cycles apart also keep the rule, and from some histories the ring settles
there at one block per 5 cycles. A rule that breaks such a run (no grant 5 and 10 cycles after two
others) was tried and made four windows of the latency sweep late by 1 and 2 cycles, so it is not
used; the throughput runs stay at 0, 2, 5 and 7. Grants at a
fixed spacing of 4 would all take one entry phase and make one block per 16 cycles. Blocks of
different slots are at least 2 cycles apart, so the two-cycle round-key reloads of a bank never
overlap.

Each bank is 64 rows of 64 bits. A 128-bit value takes two rows, the high half in the even row.
The halves of H and E_K(J0) lie in two different banks, so that both can be read in one cycle.
For sub-stream s, let b = s mod 3 and q = floor(s / 3).

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - rows
     - bank
     - contents
   * - 2s, 2s + 1
     - r (0 to 14)
     - round key r of slot s (0 to 23)
   * - 48 + 2j, 49 + 2j
     - s (0 to 11)
     - opening block j (0 to 7) of sub-stream s
   * - 48 + 4q, 50 + 4q
     - 12 + b
     - high halves of H and of E_K(J0) of sub-stream s
   * - 49 + 4q, 51 + 4q
     - 12 + ((b + 1) mod 3)
     - low halves of H and of E_K(J0) of sub-stream s

Each round has a 128-bit key register with a slot tag. It is loaded from its bank only when the
slot of the block arriving at that round differs from the tag, and the read is issued early
enough that a slot change costs no ring cycle. Bank r is then busy for two cycles, starting r - 1
cycles after the grant (banks 0 and 1 in the grant cycle). H is that of the sub-stream's latest
prepared slot, and E_K(J0) and the opening are those of its latest prepared window.

Preps
~~~~~

A prep (``ks_prep``) for a sub-stream makes, in this order, H of the slot if the stored H is not
that slot's, then E_K(J0) of the IV, then the opening blocks 0 to 7. Blocks 0 and 1 of every
opening are also kept in registers. The scheduler serves, in priority order, blocks of the open
window while its keystream buffer has room, then preps in arrival order. Preps wait while the
open window's need is unsettled, that is until the header of a TLP that closes it has been read,
a speculative prefix has resolved, or a further TLP is known to join and the reach carries the
join margin, for at most 15 cycles from its start. A prep that changes slot also waits while the
open window still has opening words to read from the store, since each round-key reload holds
the window's bank for two cycles. A newer prep for a sub-stream replaces an older one. The framer issues the prep for a sub-stream's next window as
soon as that window's IV is known, which is when the current window on that sub-stream starts, or
after a key load or a change of active set.

``ks_open_ready[sub]`` sets 4 cycles after opening block 7 of the latest prep is granted. The
framer registers the bit, so its ``ks_start`` comes 2 or more cycles after the bit is first seen,
which is 7 or more cycles after block 7's grant. Any four blocks granted in the 12 cycles before a
start hold all four ring entries, whether they are the window's own opening, another
sub-stream's prep or the previous window's spare and margin blocks, so the window's first three
blocks past the opening are granted up to 8, 10 and 14 cycles after the start. A long TLP of 32
to 43 payload DWs, whose PCRC falls in one of them, is admitted 5 cycles after its ``ks_start``
(Egress queues and throttle). The beat that first needs block 8 is then accepted 22 or more
cycles after the start, because the opening covers 32 keystream DWs, and block 8 leaves the ring
17 cycles after its grant, so that beat waits at most 3 cycles. Blocks 0 and 1 have left the ring
long before the first take. When blocks of the open window are granted between the blocks of an
opening, the bit sets as much later, and the next window's first beat waits at ingress.

A window always starts with its whole opening granted. Its start takes over any opening block
that its prep has still to make, and a newer prep for the sub-stream waits while the open window
still has to read the opening rows that the prep would write, so a newer prep never replaces one
whose window has started.

Window start
~~~~~~~~~~~~

At ``ks_start`` the engine uses the opening of ``ks_sub`` if it was made for the same slot and IV
(a matching start). Blocks 0 and 1 come from the registers when they have left the ring, block 0
into the rotator's output line and block 1 into its word queue. The store is read at one word per
cycle from block 2 on, for the blocks that left the ring before the start, and later blocks are
forwarded from the ring as they leave it. The two registered blocks cover the first four take
cycles, so a round-key reload at a slot change, which holds the sub-stream's bank for two of
those cycles, does not delay the takes. A block that has left the ring can still wait in the
store's write queue, whose writes yield to round-key and store reads. A word of such a block is
taken from the queue when the block is at its head and no later entry holds the same row,
because the writes and the reads of the sub-stream's bank would otherwise take turns and halve
the read rate.

The closing TLP's last block, which holds the PCRC's keystream, is granted before the block ahead
of it, once the window's need is final: the header of a TLP whose prefix has M set and is not
speculative has been read, or a speculative prefix has been resolved to close. The block is held
on its way out of the ring and goes into the rotator in the cycle after the block ahead of it,
where ``ks_avail`` counts it. The end beat of a 256-byte write, which needs both blocks, then waits
no longer than the beat before it, where it would otherwise wait for a later ring entry.

The first take may come 1 cycle after ``ks_start``. ``ks_avail`` accounts for the window 3 cycles
after ``ks_start``, and until then the framer takes at most 8 DWs, opening blocks 0 and 1, on the
promise of ``ks_open_ready``.
``ks_avail`` then counts the registered blocks, the store words granted, the window's blocks in
the rotator, and the blocks of the window that leave the ring in the next three cycles, so both
live and forwarded blocks are counted three cycles ahead. A ``ks_start`` that matches no prep makes
H, E_K(J0) and every block of the window live, and its first take must wait for ``ks_avail``.
``ks_end`` drops what is left of the window's keystream and the ring's blocks in flight for it.

The engine makes only the keystream that the window needs. It reads each TLP's prefix M bit and
header Length as they pass its ``gh_`` input, and until the window's first header is known it
makes the opening and two spare blocks past it. The framer therefore sends a TLP's prefix and
header DW0 to ``gh_`` before it needs keystream beyond that. For a speculative prefix,
``gh_resolve`` and ``gh_close`` give the engine the true M. Once a TLP of the window is known not
to close it, from a prefix with M clear that is not speculative or from a resolution that keeps
the window open, a further TLP is certain to join, and the engine makes keystream 40 DWs beyond
the need. A long TLP that joins after short ones then finds its blocks out of the ring, because
its Length reaches the engine only with its header, about 18 cycles before the blocks that it
asks for can be taken. Without this margin a 30-DW TLP that joined a window after six short TLPs
waited 7 cycles for keystream in the ``latency`` run.

H and E_K(J0) for GHASH
~~~~~~~~~~~~~~~~~~~~~~~

At ``ks_start`` the engine loads H and E_K(J0) of the window into GHASH, one window after another
in start order. H comes from a cache of the last two slots loaded, else from the store, and
E_K(J0) from a register that holds the last E_K(J0) to leave the ring for 8 cycles, else from the
store. A store read takes the two halves of a value from their two banks, each when its bank is
free, H first, and the value goes to GHASH in the cycle its second half returns. A key load drops
its slot from the cache. A load into GHASH waits while GHASH holds two windows, counted from their
loads to their tags. Cycles after ``ks_start`` reaches the engine, with no bank conflict:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - case
     - H in GHASH
     - E_K(J0) in GHASH
   * - slot in the cache
     - 0
     - 2 (0 if held)
   * - slot not in the cache
     - 2
     - 3 (2 if held)
   * - start that matches no prep
     - made in the ring
     - made in the ring

Key loads
~~~~~~~~~

A key load waits until the prep blocks in flight and the bank write queue have drained, then
expands the key. Round key 14 is written about 53 cycles after the expansion starts. Preps are
held until all 30 key words are written, while blocks of the open window keep running. The load
clears every round-key register's slot tag and holds blocks of its slot until the expansion
ends. It invalidates the stored H, E_K(J0) and openings made with that slot, whose
``ks_open_ready`` bits clear, and the framer prepares again once the key is valid. A prep block
that leaves the ring in the cycle of the load, or in the cycle of a newer prep for its
sub-stream, is not stored, as a later one is not.


Egress queues and throttle
--------------------------

The header queue (256x64) and the payload queue (512x64) are single-port SRAMs behind a bypass.
While ``ll_ready`` holds and nothing waits ahead, a beat taken from ``fo_`` goes straight into
the ``ll_`` output register and the SRAMs are idle. The pass register takes the beat instead
while ``ll_`` is held or beats wait ahead of it in the drain slots, and the beats behind it then
go through it in order. When the link stalls, beats spill into the SRAMs.
Prefix, header, PCRC and MAC beats (``fo_hdr`` set) go to the header queue, and ciphertext and
bypass payload to the payload queue, with their order kept. The queues keep a list of up to 32
runs (a run is the beats of one queue within one TLP) to restore the order and flags on drain,
so ``fo_ready`` also drops when 32 runs are stored, even with SRAM space left. Draining reads
one beat per cycle from one SRAM, and while a queue drains its writer waits, so egress stays at
full rate and ingress sees the stall.

The framer decodes a TLP's first beat into a register while the beat waits on ``tl_``, so every
first beat is held at least 2 cycles. Bypass-only traffic therefore loses 2 cycles per TLP. The
framer throttles ingress by holding a TLP's first beat, never a later beat. The backlog B counts
the beats in the framer's ingress buffer and in its queue behind the ``gh_`` port, the ``fo_``
register, the MAC beats owed for windows in flight, and ``eg_backlog``. The framer holds a TLP's
first beat in any of these cases:

* B is above the backlog band of 6 beats derived below,
* the TLP opens a window and ``ks_open_ready[sub]`` is clear,
* the TLP opens a window and its start has not yet been requested. The framer requests the
  start while the first beat is held and admits the beat in the same cycle unless another case
  here still holds it, so ``ks_start`` and the acceptance of the beat coincide when nothing else
  holds the beat. The window's first take comes 1 cycle after ``ks_start`` and its first GHASH
  beat 2 cycles after.
* the TLP opens a window whose slot is neither of the slots of the two windows started last,
  and its start was requested less than 5 cycles before. The engine keeps H of those two slots
  only, and it reads H and E_K(J0) of any other slot from banks that round-key reloads can hold
  for several cycles, so such a window's first GHASH beat comes 7 cycles after ``ks_start``.
  Its takes start 1 cycle after ``ks_start`` all the same and get ahead of its payload. The
  wait is at ingress and does not count in the MAC latency, and the runs that measure egress
  busy use two slots at most.
* the TLP opens a window, is long and has 32 to 43 payload DWs, and its start was requested less
  than 5 cycles before. Its PCRC falls in the first three blocks past the opening, which blocks
  granted before the start can delay (Preps). The wait is at ingress and does not count in the
  MAC latency.

A later beat of an encrypted TLP is accepted only once the keystream DWs of its payload have been
taken from the engine, and the end beat of a long TLP also needs the PCRC's DW. The framer counts
the DWs taken in the window less those of the beats accepted, and sets ``tl_ready`` for the next
beat from that count one cycle ahead, so an accepted beat is encrypted without waiting. A short
TLP's end beat needs only its payload DWs, because its PCRC follows the close decision. Past its
opening an encrypted TLP therefore enters at the ring's rate, one block (two payload beats) per 4
cycles. ``tl_ready`` is low for a later beat exactly while its keystream DWs are not yet taken,
while the ingress buffer holds 7 beats, which happens only when GHASH space (``gh_afull``) is
missing or the egress queues are full, and during reset. The framer takes a window's last keystream DW (for the PCRC) no later than
the cycle of the end beat, so that ``ks_end`` follows in the next cycle and the next window's
``ks_start`` can be issued as soon as its first beat is seen.

The framer's ``fo_`` outputs come from a register, except for the beat that carries MAC DW0.
When that beat finds the register empty, it is shown on ``fo_`` in the cycle in which its tag is
available, and when egress takes it the rest of the MAC is loaded into the register behind it.

The backlog band must cover the tag delay T, the number of cycles from the beat with a window's
last DW in the framer's ``gh_`` register to ``gh_tag_valid`` at the framer (see MAC latency). The
beat with the encrypted PCRC reaches ``ll_`` 2 cycles after it reaches the ``gh_`` register when
nothing waits ahead of it, and MAC DW0 can follow it on ``ll_`` T + 1 cycles after that
register. Egress stays busy through a window's end only if T - 2 beats are queued ahead of the
PCRC beat. ``eg_backlog`` counts a beat from the cycle after egress takes it. The band is 6. At
R = 4 ingress is held to the ring's rate and egress is about half busy, so B stays within the
band: in the ``workload``, ``one_stream``, ``headers3`` and ``latency`` runs the throttle held no
first beat.

MAC latency
-----------

Latency L is counted from the cycle in which the window's last payload beat (the end beat of its
last TLP) is first presented on ``tl_`` to the cycle of the last MAC beat on ``ll_``, with egress
always ready. The target is 12 cycles. The chain below counts every register on the way, for a
window whose last TLP ends with a full end beat, as a 256-byte write with a 4-DW header does.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles after the end beat is presented
   * - end beat first presented on ``tl_``
     - 0
   * - end beat accepted, once the keystream of its payload DWs and of the PCRC is taken
     - a
   * - end beat at the head of the framer's ingress buffer
     - 1 + a
   * - end beat formatted, its GHASH copy loaded into the framer's ``gh_`` register
     - 1 + a + w
   * - beat with the last payload DW and the encrypted PCRC formatted
     - 2 + a + w
   * - same beat in the framer's ``gh_`` register (``gh_win_end``)
     - 3 + a + w
   * - same beat in the engine's ``gh_`` input register, first remaining digit step
     - 4 + a + w
   * - last digit step, S - 1 cycles later (S steps remain when the beat arrives)
     - 3 + a + w + S
   * - product of the last step in the multiply stage, XORed with the lengths product and E_K(J0)
     - 4 + a + w + S
   * - ``gh_tag_valid`` at the framer from the engine's output register, through the clamp, T = S + 2
     - 3 + a + w + T
   * - beat with MAC DW0 and DW1 shown on ``fo_`` and taken by egress
     - 3 + a + w + T
   * - same beat on ``ll_``, beat with MAC DW2 in the framer's ``fo_`` register
     - 4 + a + w + T
   * - MAC DW2, the last MAC beat, on ``ll_``
     - 5 + a + w + T

So L = 5 + a + w + T. A window whose last TLP ends with a one-DW end beat carries the PCRC in the
same position of its last formatted beat, next to MAC DW0, and follows the same chain.

a is the wait of the end beat at ``tl_``. The beat before it was accepted with its own keystream,
and the closing TLP's last block is granted before the block ahead of it (Window start), so the
end beat waits only for the takes themselves. The framer takes at most 2 DWs a cycle, and the end
beat of a 256-byte write with a 4-DW header needs 3 (two payload DWs and the PCRC's), so a is 1
there and 0 for an end beat that needs 2 or fewer. When blocks granted before the start hold the
ring, the window's first blocks past the opening can wait for an entry. The first-beat hold of a
TLP whose PCRC falls in them and the prep rules of Preps keep that wait within 3 cycles of the
beat that needs it.

w is the number of cycles by which the framer's pipeline trails ingress. Since accepted beats
never wait for keystream, w is 0, and 1 for a window whose last TLP is short and ends with a
one-DW end beat, which waits a cycle for the close decision.

S depends on how the window's last beat falls on its last blocks. At R = 4 ingress runs at about
half rate through a long window, so GHASH keeps up with the beats and S is the steps of the last
beat alone. It is 3 for a 256-byte write with a 4-DW header (T = 5, so L = 5 + 1 + 0 + 5 = 11),
whose last beat holds the last DW of one block and the PCRC alone in the next, and 2 for a 3-DW
header (T = 4, a = 0, L = 9). S is larger for a short TLP whose third block waits for its close
resolution, while GHASH works off earlier beats, or when H or E_K(J0) of the window reaches GHASH
late, since no digit step can be made without H and the last one needs E_K(J0).

The testbench measured the following, as the number of windows at each L (top-level bench in
Verilator, default seed, on the RTL and bench of commit 3c0a748).

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - run
     - max
     - windows at each L
   * - ``latency``
     - 12
     - 9: 93, 10: 273, 11: 127, 12: 12
   * - ``one_stream``
     - 12
     - 10: 61, 11: 113, 12: 4
   * - ``workload``
     - 11
     - 11: 120 (a = 1, w = 0, T = 5)
   * - ``headers3``
     - 9
     - 9: 280 (a = 0, w = 0, T = 4)
   * - ``keys``
     - 12
     - 9: 179, 10: 330, 11: 56, 12: 3

The windows of the ``latency`` run at 12 end with a short TLP of eight DWs whose close decision
is pending. Its first C block is the third block of the TLP, which waits for the resolution in the
GHASH queue, and the resolution is there one cycle after the beat that completes the block.

The latency sweep (``make check-latency``) runs ``latency`` with seeds 1 to 100 and ``keys``,
``workload``, ``one_stream`` and ``headers3`` with seeds 1 to 10, and each seed sets reg_clk's start
phase (3.1 ns plus 2 ns for each step of the seed
modulo 10), so key loads and register writes fall at ten phases of tx_clk. It fails when any window
exceeds 12 cycles. At R = 7 it found 10 of about 27,500 windows at 13 to 15 cycles. At R = 4,
before the ready rule of Preps, it found windows of 13 to 17 cycles at 3 latency seeds and 5 reg_clk
phases of ``keys``, all of them TLPs of 32 to 35 DWs whose last block, the first past the opening,
waited for a ring entry behind an opening granted just before the window's start. With the ready
rule, a window whose PCRC falls just past its opening could still wait behind four blocks
granted just before its start (Preps), and the sweep, once its ``latency`` runs made such pairs,
found windows of 13 to 18 cycles at all 100 seeds. With the first-beat hold of such TLPs and the
prep rules no window of the sweep exceeds its limit: on 3c0a748 the 100 ``latency`` runs measured
49,852 windows (9: 9,541, 10: 26,721, 11: 12,875, 12: 715), the ``keys`` runs 5,751 windows and
the ``one_stream`` runs 1,780, at most 12 cycles, the ``workload`` runs 1,200 windows at 11 and
the ``headers3`` runs 2,800 at 9.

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
     - a window is open on that slot, including one that opens in the cycle of the check, until
       its last TLP is handed to egress (``ks_end``)
   * - 5
     - 2
     - continuing load while the slot's count-valid is clear

The framer registers the command for one cycle before it checks it, so that the check sees
every window start from registers, and a window start on the command's slot waits for it. The
answer (``kc_done`` with ``kc_refused`` and ``kc_cause``) comes 2 cycles after ``kc_valid``.
A refused command leaves a load in progress running.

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

A cut window stays open at the receiver, because the TLPs sent before the cut carried M = 0, and
the transmitter can't close it. Before a stream sends again, on either key set, every slot of
it whose count-valid is clear must get a new key at both ends, which also resets the receiver's
window. A stream that the cut left enabled must be disabled first.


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
       ``cfg_ack``. An abandoned write may already have taken effect on the tx_clk side, once or
       not at all. Traffic is unchanged, and the handshake returns to idle by itself.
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
side samples it again. The logic of each domain alone needs only 2 cycles of its own clock
(``tx_rst_n`` with tx_clk running), and the figures below are kept because they also cover the
other domain's part of the handshake.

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
normally. An M-clear TLP whose beats were all formatted before ``iso_req`` is seen may end with or
without ``ll_abort``. Later IDE TLPs are dropped and counted in DROP_POWER. A window that is cut,
or left open with no TLP to close it, clears its slot's count-valid and sets POWER bit 2 before
POWER bit 0 clears. The framer starts a window while the opening TLP's first beat still waits at ``tl_``. If isolation drops
that TLP before its first beat is accepted, the window is withdrawn instead: no cut is counted,
count-valid stays set and the slot's counter returns to the value it had at the start. Every key-valid
flag clears once ``iso_req`` is seen, and a key load in progress is abandoned. Bypass TLPs pass
throughout. When no window is open and no keystream take is outstanding, the framer raises
``iso_ack``. The framer does not wait for ``gh_tag_valid`` after ``iso_req``. The sequencer then
takes three steps, one per cycle: it sets the clamps and drops ``eng_on`` one cycle after
``iso_ack``, stops the engine clock one cycle later, and asserts the engine reset one cycle after
that. A request that the sequencer sees while the engine is on is held until the engine reset
step, so a ``pwr_iso_en`` pulse of any width powers the engine down and up again, and POWER bit 1
reads 1 until that step.

The minimum time from ``pwr_iso_en`` rising to the supply switching off is 24 tx_clk cycles
(192 ns). The chain is at most 3 cycles of synchronizer, 1 for ``iso_req``, 4 for the framer to
end the window and let its last takes return, 1 for ``iso_ack`` and 3 sequencer steps, 12 in all,
and the figure doubles it. Firmware can also poll POWER bit 0. It reads 0 from the clamp step
on, and a register read takes longer than the two steps that remain.

Power-up starts when the synchronized ``pwr_good`` is high with ``pwr_iso_en`` low. The sequencer
opens the engine clock gate, releases the engine reset through its synchronizer, releases the
clamps, and raises ``eng_on``. The clamps are released after the reset so that the top sees
nothing from the engine before the engine has been clocked in reset. Firmware then reloads keys.
The steps were measured from ``pwr_good`` rising at the pin, in tx_clk cycles, the spread coming
from the synchronizer:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - step
     - tx_clk cycles after ``pwr_good``
   * - engine clock running
     - 3 to 4
   * - engine reset released
     - 6 to 7
   * - clamps released
     - 8 to 9
   * - ``eng_on`` high
     - 9 to 10

Every engine output passes an AND clamp (enable high passes) in the top. The clamp enable is a
sequencer flop on VDD that resets to clamped and holds its value without a clock. In test mode
the clamps pass, so that the engine's chains shift out through them, and ``pwr_iso_en`` reaches
no logic but its synchronizer in any mode. The engine reset then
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

reg_clk may run at any frequency up to 50 MHz. ``test_mode`` is held low in ``func_on`` and
``func_off``. Every register takes the rising edge. Uncertainty is 3% of the period for setup
(0.24 ns on tx_clk, 0.6 ns on reg_clk) and 50 ps for hold. Timing closes at the slow corner
(1.08 V, 125 C) with 5% OCV, and hold also at the fast corner. Every crossing between reg_clk and
tx_clk goes through the register port's handshake with two-flop synchronizers. ``pwr_iso_en``
and ``pwr_good`` are asynchronous and are synchronized into the sequencer.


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
   * - engine contents at R = 4 (cells and banks, before scan and repair)
     - 2.76 mm2, core at 62% 3038.40 x 1462.86 um
   * - top die
     - 3128.64 x 1956.78 um (1.60 to 1), band 396.90 um

The outline is fixed at RTL freeze and derived in Floorplan and budgets.

Top band
~~~~~~~~

The always-on logic forms a band 396.90 um high along the north edge. The two queue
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

The engine fills the rest, with every port on its north edge. The bank pins lie along one long
edge, so banks face the unit that reads them across that edge. Each of the four round units sits
beside the cluster of banks whose rounds it performs (unit u reads banks u + 1, u + 5, u + 9 and
u + 13), with the banks' pins facing it, and bank 0 lies by the ring's entry. GHASH lies under the
framer's ``gh_`` ports, and the rotator, scheduler and port registers near the north edge. The
outline, the clusters and the channels sized from the ring buses that cross them are derived in
Floorplan and budgets.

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
starts behind the gate. Rows of the top's register arrays that are written whole take tx_clk
through 104 row clock gates (test enable ``test_mode``), which the tree treats as its own
branches. Insertion delay must be at most 3.0 ns to every register and SRAM in both
domains, and both trees are built to 2.85 ns at the slow corner to leave margin. The top balances
its own leaves to the engine's latency (gate plus engine tree), so that the ports between the
levels see no skew beyond the tree's own. reg_clk has its own small tree in the west of the band.


Budgets
-------

Cells
~~~~~

The aim is about 105,000 synthesized cells. The first synthesis at R = 7 counted each level flat
as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 54

   * - level
     - plan at R = 7
     - first synthesis
     - largest units
   * - ``ide_engine``
     - 92,000
     - 135,295
     - ring 56,439, GHASH 37,861, opening store 12,971, rotator 9,429, prep table 8,317
   * - ``ide_tx`` (own logic)
     - 13,000
     - 40,441
     - framer 30,268, egress queues 6,226, register file 2,060
   * - total
     - 105,000
     - 175,736
     -

The ring took about 8,100 cells a round unit. The requirements accept R from 4 to 7 after trial
synthesis, with the keystream at one block per ceil(14/R) cycles, so R is 4, the value that comes
nearest 105,000. The S-box and multiplier structures stay as chosen on timing, and GHASH keeps its
64-bit digit, because a 32-bit digit cannot meet the MAC latency: after idle a window's first 8
blocks come from its opening, so ingress takes 16 payload beats at full rate while a 32-bit GHASH
makes half a beat per cycle, and afterwards ring and GHASH run at the same rate (72 cycles against
73 steps), so about 18 steps are still queued at the window's end and the MAC follows its last
payload beat by about 29 cycles. At 64 bits GHASH keeps up with the opening and has half its steps
to spare afterwards.

The top's row-gated register arrays (rows written whole take their clock through a clock gate of
their own, and the slot table has one read port shared in time between a window start, a prep and
the counter readback) brought its own logic to about 25,000 cells. The planned sizes are therefore
about 112,000 cells for the engine and 25,000 for the top, about 137,000 in all, against the
requirements' 105,000. The sign-off size check allows 1.5 times its limits of 150,000 and 33,000
cells. The counts at R = 4 and what makes up the rest of the gap are kept with the run records.

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 16 14

   * - one 256-byte write, one-TLP windows
     - ingress beats
     - GHASH steps
     - ring blocks
     - ring cycles
     - egress beats
   * - 4-DW header
     - 34
     - 37
     - 18
     - 72
     - 37
   * - 3-DW header
     - 34
     - 36
     - 18
     - 72
     - 36

The ring binds at R = 4. A one-TLP window of a 256-byte write needs 18 blocks: blocks 8 to 16 of
the window (65 DWs need 17 blocks, of which the opening gave 8) and the next prep of that
sub-stream (E_K(J0) and 8 opening blocks). H is made only after a key change. At one block per 4
cycles that is 72 cycles for 37 egress beats with a 4-DW header (51.4% busy) and 36 with a 3-DW
header (50.0%). The goal is at least 48% with 4-DW headers and 47% with 3-DW headers, which leaves
about 3 points for slot changes and for windows that wait for their opening. The goal holds for
such writes on any slots in turn, from any history but the one-in-5 state of Keystream.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - run
     - traffic (256-byte posted writes, back to back)
     - ring bound
     - egress busy
   * - ``workload``
     - 4-DW headers, two streams alternating, N = 1
     - 51.4%
     - 51.47%
   * - ``one_stream``
     - 4-DW headers, one stream, N = 1 and then N = 2
     - 51.4%
     - 49.18% and 49.18%
   * - ``headers3``
     - 3-DW headers, two streams alternating, N = 1, then one sub-stream
     - 50.0%
     - 50.08%, 47.87%

On one stream a 256-byte write closes its window, so every window holds one TLP and its prep is
the one the next window uses. That prep is issued when the window starts, its blocks are granted
after the window's own, and the next window waits at ingress until its start, 7 or more cycles
after its opening's last block is granted (Preps), which costs the one-stream runs about 2 points
against the bound.
The figures are those of the top-level bench at its default seed on the RTL of fb6283b.

Boundaries and SRAM paths
~~~~~~~~~~~~~~~~~~~~~~~~~

Every engine port is registered inside the engine, inputs captured at the port and outputs
driven from registers. ``ks_sub``, ``ks_slot`` and ``ks_iv`` also feed the start match before
their input registers. 3.0 ns of each 8 ns period is left to the top's side of every boundary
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

The window and counter protocol is model-checked in Murphi (see Protocol model below). Each
counterexample becomes a test case for the testbench.

The self-checking top-level testbench is written from this specification. It acts as a
receiver, checking window legality, ciphertext, PCRC and MAC against its own reference, order,
drop counts and that no egress bit is unknown. It runs in Verilator and in the four-state
simulator. reg_clk runs at 20.02 ns, so its phase walks across tx_clk, and its start phase comes
from the run's seed (``+seed``, default 1): 3.1 ns plus 2 ns for each step of the seed modulo 10.
The busy goals are 48% with 4-DW headers and 47% with 3-DW headers (Throughput), and the MAC
latency limit is 12 cycles in every run that checks it. At the end of a run the bench prints the
number of windows at each MAC latency.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - content
   * - ``workload``
     - back-to-back 256-byte posted writes, 4-DW headers, two streams alternating, all
       encrypted, egress always ready. Prints ``FIGURE egress_busy_pct``, and
       ``writes_start_ns`` and ``writes_end_ns``, which bound the stretch of back-to-back writes
       whose activity gives the power
   * - ``latency``
     - windows of 1 to 8 TLPs, short and long, back-to-back and after idle, egress ready; then
       pairs of a short window, a 256-byte write, a long TLP or a joined window on one stream
       and at once a window of 30 to 44 DWs on another stream, whose PCRC falls just past its
       opening. Prints ``FIGURE mac_latency_max``.
   * - ``one_stream``
     - one stream, N = 1 and N = 2, long and short TLPs back to back. Prints its busy figure.
   * - ``headers3``
     - the workload with 3-DW headers, on streams 0 and 1 and again on streams 2 and 3, then 3-DW
       writes back to back on one sub-stream. From the third of these windows on, the MAC must
       leave within L = 9 cycles (a = 0, w = 0, T = 4)
   * - ``bypass_mix``
     - bypass and IDE TLPs mixed, order kept; two sub-streams of one stream in turn with
       ingress gaps
   * - ``backpressure``
     - worst-case ``ll_ready`` patterns, queues filling and draining, the backlog band with
       egress stopped, a 64-beat bypass TLP with egress stopped, 3-DW writes of 16 DWs on two
       streams in turn with egress ready one cycle in twelve, so that the run list wraps with
       runs waiting behind its head, windows of several TLPs under egress stalls
   * - ``keys``
     - key loads and key-set switches under traffic, loads into the idle set (also during long
       writes), reload of a slot, continuing loads, every refusal cause, FIXED written after a
       load, and a new key before each burst of two sub-streams in turn; STREAM_CTRL writes that
       disable the stream or switch its set during an opening TLP's first-beat hold, and at 16
       offsets against it; 32 rounds of a key-set switch with a new-key load of the newly active
       slot right behind it. The MAC latency limit is checked throughout
   * - ``illegal``
     - sub-stream code 3 on every stream, disabled streams, no valid key
   * - ``isolation``
     - ``pwr_iso_en`` raised in each cycle of a TLP and of its MAC, and while egress is stopped
       and the backlog band holds at the port the first beat of a TLP that the look-ahead
       joined to the open window; isolation after a long TLP's tag is held while egress is
       stopped, which must leave its whole MAC and no ``ll_abort``, also with a 2-cycle pulse
   * - ``power_cycle``
     - power down and up with key reload, power-up cut short by ``pwr_good`` falling or
       ``pwr_iso_en`` rising again 1 to 5 cycles after it starts, new-key load needed after a
       cut window, DROP_POWER driven past saturation; ``pwr_iso_en`` pulses of 1 to 8 cycles
       during a long TLP and with a window left open, followed by key reloads and checked
       windows; a 1024-DW TLP cut by isolation, with POWER and COUNT_VALID read before and after
       power-up, a continuing load that must be refused and a new-key load that must stand
   * - ``resets``
     - each reset alone in mid-traffic and both together at the minimum length, from a random
       start state, in each cycle of a register transfer, and an access in the first cycle after
       each reset
   * - ``vectors``
     - the reference model's vectors, egress compared word for word

The engine also has a bench of its own (``ide_engine_tb``), which drives its ports as the
framer does and checks ``ks_data`` in every cycle and each ``gh_tag`` against the same reference.
It exercises what the framer never sends: starts that match no prep, also while GHASH holds two
windows so that they wait in the engine's start queue, and resolutions of speculative TLPs held
back to the last cycle that the interface allows. It also checks ``eng_idle``, which no unit of
the top reads, and the ring entry rule.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - content
   * - ``windows``
     - prepared windows of one to six TLPs on four sub-streams and two key sets, 3-DW and 4-DW
       headers, speculative TLPs resolved after their first beat, at their last beat and up to
       8 cycles later, then 256-byte writes back to back on one sub-stream; then 16 windows
       whose GHASH beats follow back to back onto an idle GHASH, each with its exact tag delay
       T from the MAC latency chain: single 3-DW writes of 16 to 64 DWs whose PCRC fills the
       last block alone (T = 4), three of them behind a short speculative TLP, and windows of two
       3-DW writes of 4 DWs (T = 5); then 20 short windows whose keystream fits their opening,
       with TLPs without payload among them, whose GHASH beats wait for the last take and then
       follow at one beat a cycle, in pairs of windows and one window at a time; then 8 windows
       that open with a speculative TLP with a 4-DW header, sent whole onto an idle GHASH and
       resolved 1 to 4 cycles after its last beat; then 12 windows in which a long TLP joins a
       short one, with a prep of another sub-stream one cycle before the start, whose last take
       must come within 30 cycles; then preps of slot 8 on a sub-stream that holds slot 9's H,
       with a key load of slot 8 or a newer prep of slot 9 in each cycle around the ring exits of
       H, E_K(J0) and opening blocks 0 and 1, and windows on both slots after
   * - ``unprepared``
     - starts with no matching prep among prepared ones, back to back with one-DW payloads so
       that starts queue behind two windows in GHASH; then a 4-DW write of 64 DWs with no
       matching prep, alone and while a key load of another slot runs, whose last take must
       come within 88 cycles of its start
   * - ``idle``
     - a key load, a prep and a window, each alone; then a short prepared window and a prep of
       another sub-stream 3 to 10 cycles after its start, whose ``ks_open_ready`` timing is
       checked in both directions; then two preps alone on each sub-stream, the first making
       H and the second finding it stored; then engine resets of 2 clock edges in a prep's ready
       delay, after which no ``ks_open_ready`` bit is set before a prep of its sub-stream

Ring timing
~~~~~~~~~~~

The bounds below follow from the ring rule (Keystream). A block granted in cycle g leaves the
ring in cycle g + 17, and no block is granted 1, 4, 8 or 12 cycles after another. Five grants
therefore never fall within 16 cycles, and two grants are at least 2 cycles apart. From an empty
ring the scheduler grants at 0, 2, 5, 7, 16, 18, 21, 23, 32 and 34, which is the least that the
rule allows: the ninth block of a sequence is granted 32 cycles after the first and the tenth 34
cycles after it. A prep's first block (H, or E_K(J0) when H is stored) is due 2 cycles after
``ks_prep``, one cycle for the input register and one for the prep table. Opening block 7 is
always the prep's last block.

Grants 5 cycles apart never meet the rule, so the ring can also settle at one block in 5 cycles
(Keystream).
For every 12-cycle history that the rule allows, n blocks that are due from cycle g are granted by
g + 5n - 1. The bench uses this only for preps that meet blocks of other preps or windows.

A start that matches no prep makes H, E_K(J0) and every block of its window
live, due from 2 cycles after ``ks_start``. A 4-DW write of 64 DWs needs 19
blocks, and from an empty ring the 19th is granted 4 x 16 + 5 = 69 cycles after
the first. It leaves the ring 17 cycles later, and ``ks_avail`` has counted it
by then, so the window's last take comes no later than 2 + 69 + 17 = 88 cycles
after the start. A key load of another slot holds no block of the window (Key
loads), and the bound holds while one runs.

Every ring entry is checked against the rule by a checker bound into the scheduler: no grant
1 cycle after a grant of another slot, and none 4, 8 or 12 cycles after any grant. A grant enters
unit 0 a fixed 3 cycles later, so the distances are those of the entries. With the scheduler's
4-cycle term removed, the checker reported the first violating grant in each run. A flattened
design has no scheduler to bind to, and the run then notes that the rule was not checked.

``ks_open_ready``
~~~~~~~~~~~~~~~~~

The bit sets 4 cycles after opening block 7 is granted and is registered at the port, so it is
seen 5 cycles after that grant. The bench checks each watched prep against a lower and an upper
bound, counted from the cycle in which ``ks_prep`` is driven:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - case
     - at least
     - at most
     - derivation
   * - prep alone in an empty ring, H made
     - 41
     - 41
     - 2 + 34 + 5
   * - prep alone in an empty ring, H stored
     - 39
     - 39
     - 2 + 32 + 5
   * - prep of another sub-stream 3 to 10 cycles after the start of a one-block window, H stored
     - 39
     - 40
     - 2 + 32 + 5, and one cycle more

In the second case the window's lone block is granted in the cycle after ``ks_start`` and is
the only block in the ring. It is granted 4 to 11 cycles before the prep's first block is due.
It holds the entries 1, 4, 8 and 12 cycles after it, which delays the prep's nine blocks by one
cycle at most. A bit that sets before the lower bound would let a window start before its
opening is made.

``eng_idle``
~~~~~~~~~~~~

``eng_idle`` is registered like every engine port, and a request reaches the engine's state one
cycle after its input register. The bench expects it low from 3 cycles after ``ks_start`` until
the window's ``gh_tag_valid``, in every cycle in which ``key_busy`` is high, and from 3 cycles
after a ``ks_prep`` until 55 cycles after it. The last block of a prep reaches ``eng_idle`` 21
cycles after its grant: 17 in the ring, 2 for the two row writes of the block through the write
queue, and one each for the idle state and the port register. With no further request,
``eng_idle`` must be high again by these cycles:

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - after
     - cycles
     - derivation
   * - any request other than a prep
     - 19
     - the window closes once ``ks_end`` leaves the input register, so its last block is granted
       no later than the cycle in which ``ks_end`` is driven; 17 in the ring, one for the ring's
       block count and one for the port register
   * - a prep alone in an idle engine
     - 57
     - 2 + 34 + 21, exact with H made; 2 + 32 + 21 = 55 is the least for any prep
   * - ``ks_open_ready`` of a pending prep
     - 16
     - block 7 was granted 5 cycles before the bit was seen; 21 - 5
   * - other pending preps
     - 5n + 21
     - n is ten times the number of preps whose bit has not been seen; counted from 2 cycles
       after the last request, or from the cycle after the last grant of the prep served before
       them (the ring's slowest rate)

A prep is pending from ``ks_prep`` until its ``ks_open_ready`` is seen, 3 cycles or more after
the prep, or until ``eng_idle`` is high. The bench measured 57 cycles after the lone prep of the
``idle`` run, and 14 cycles at most after other requests (``unprepared`` run).

Protocol model
~~~~~~~~~~~~~~

Two Murphi models, run with Rumur by ``make model`` outside CI, check the windows, invocation
counters and key loads. The message model treats each TLP as one message and checks the protocol
as the link partner sees it. The pipeline model steps the framer's window, counter and key state
one tx_clk cycle at a time, with the look-ahead, the key command check, the prep bookkeeping and
the isolation cut in the cycle in which the RTL makes them. Both contain a receiver that holds
the key and expected count of each slot and the open window of each sub-stream, so a TLP that
the receiver does not expect is an error. They check order, at most one MAC per window in its
last TLP, no IV reused under one key, the receiver in step, and freedom from deadlock.

The models use two sub-streams (the second with one key set and short TLPs only), N = 2 and a
2-bit counter. They leave out bypass TLPs in the pipeline model, more sub-streams and streams,
payload, PCRC, MAC and keystream values, egress spill and the backlog band (the throttle is a free
input), engine timing (``ks_open_ready`` and the end of an expansion are free events), the
register handshake and reg_clk reset, and the sub-stream code 3 drop. Both pass, with about
6.6 and 2.9 million states, and each property was seen to fail once on a copy of the model with
one rule broken. The sizes, results and the failing variants are given in Window and counter
protocol models.

The models settled these rules, each stated in its own section above and covered by a test case:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - rule
     - section
   * - after a tx reset or an isolation cut, every slot of the stream whose count-valid is clear
       gets a new key at both ends before the stream sends again
     - Counters and keys
   * - drop checks other than power apply only to a TLP that opens a window
     - Ingress drops
   * - a window stays open for new TLPs until its last TLP is handed to egress (``ks_end``), and
       key loads into its slot are refused until then
     - Window rule, Counters and keys
   * - a key command is refused when a window opens on its slot in the same cycle
     - Counters and keys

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
