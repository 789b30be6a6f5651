Integration
===========

The block is placed between the transaction layer (west) and the link layer (east) of the
endpoint, with its register port, power pins and scan pins on the north edge. This part gives
what the chip and its firmware must do around it.


Clocks
------

``tx_clk`` (125 MHz) comes from the PHY PLL and ``reg_clk`` (50 MHz) from the chip's register
bus, with no phase relation between them. In scan shift both clock ports carry the 25 MHz shift
clock. The specification limits the block's tx_clk insertion delay to 3.0 ns to every register
and SRAM in both power domains, and the neighbors on ``tl_`` and ``ll_`` balance their own trees
to the same target, so that the port budgets (3.2 ns at ingress and 4.0 ns at egress) hold
without extra skew. The present layout meets that limit and the 2.85 ns that its trees are
built to: at the slow corner tx_clk reaches the engine's latest clock pin (a bank's) at 2.459 ns,
and the top's latest register at 2.201 ns (own insertion check on the whole sign-off runs of the
layouts of 4cbdf8c). The
top's port registers, which the neighbors balance to, sat at a mean of 2.421 ns on the layouts
of 7c2ab5e, whose integration tables were not made again; see `Clock arrivals`_.

Every port budget is counted from the mean tx_clk (or reg_clk) arrival at the top's own
registers, so a neighbor balances its port registers to that mean. The engine is clocked through
a clock gate in the top, close to the tx_clk port, and its registers see tx_clk later than the
top's. Only the engine's ports to the top depend on that difference, and they are timed inside
the block. The arrivals at both corners, at the engine clock gate and at the engine's clock pin
are listed in `Clock arrivals`_.


Resets
------

``tx_rst_n`` and ``reg_rst_n`` are active low and may be asserted asynchronously. Each is released
through a two-flop reset synchronizer in its own domain, and each may be asserted alone. The
minimum lengths below hold with both clocks running. They are more than either domain needs
alone, because they also cover the other domain's side of the register handshake.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - reset
     - asserted alone
     - minimum length
   * - ``tx_rst_n``
     - framer, queues, slot table, registers, drop counters and the tx_clk side of the register
       port. The engine is clamped, reset and its clock stopped, and it is powered up again after
       the release.
     - 8 tx_clk and 4 reg_clk cycles (80 ns)
   * - ``reg_rst_n``
     - the reg_clk side of the register port only. Traffic is unchanged.
     - 4 reg_clk and 8 tx_clk cycles (80 ns)

The engine's own reset comes from the power sequencer, and in test mode from ``tx_rst_n``. ``tx_rst_n`` must also reset the link layer's transmit side, because a tx_clk reset cuts
any TLP on egress with no end beat and the link layer would otherwise join its pieces to the next
TLP. After ``tx_rst_n`` the registers hold their reset values, every stream is disabled, and every
key-valid and count-valid flag is clear, so firmware configures the streams again and loads new
keys. ``reg_rst_n`` alone only abandons the register access in flight. An abandoned write may have
been executed once or not at all, so firmware repeats it, or reads the register back where it can.


Power sequencing
----------------

The engine and its banks are on VDD_SW, which a board load switch cuts when no IDE stream is up.
Everything else, including the register port and the bypass, is on VDD.

``pwr_iso_en`` and ``pwr_good`` are asynchronous inputs on VDD. Each enters the sequencer through
a two-flop synchronizer on tx_clk, so tx_clk must run during both sequences.

To power down, firmware disables the IDE streams (or lets them idle), then the chip raises
``pwr_iso_en``. The framer ends any window, the sequencer sets the clamps and drops ``eng_on``,
stops the engine clock and then asserts the engine reset. The load switch may open no earlier
than 24 tx_clk cycles (192 ns) after ``pwr_iso_en`` rises, or once POWER bit 0 reads 0.
``pwr_good`` must be low whenever VDD_SW is out of range, and falls at the latest when the switch
opens. ``pwr_iso_en`` stays high until power is back and ``pwr_good`` is high. An IDE TLP that is
in flight when isolation is requested may end with ``ll_abort``, as Interface (Requests that
meet) gives, and the link layer nullifies a TLP that does.

To power up, the switch closes, ``pwr_good`` rises once VDD_SW is within range, and
``pwr_iso_en`` falls. The sequencer starts when it sees ``pwr_good`` high and ``pwr_iso_en`` low,
in either order, and the times below count from the later of the two edges at the pins. The
spread of one cycle comes from the synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - tx_clk cycles
     - at 125 MHz
   * - engine clock running
     - 3 to 4
     - 24 to 32 ns
   * - engine reset released
     - 6 to 7
     - 48 to 56 ns
   * - clamps released
     - 8 to 9
     - 64 to 72 ns
   * - ``eng_on`` high, POWER bit 0 reads 1
     - 9 to 10
     - 72 to 80 ns

Firmware waits for POWER bit 1 to read 0 and bit 0 to read 1, then reloads keys. POWER bit 0
clears at power-down as soon as the clamps are set. A request seen while the engine is on is held
until the engine reset step, so a ``pwr_iso_en`` pulse of any width powers the engine down and up
again, and after a short pulse bit 0 can still read 1 until the clamp step. If ``pwr_good`` falls or ``pwr_iso_en`` rises before the clamps are
released, the sequencer stops the clock, asserts the engine reset and waits for the next start.
Once the clamps are released only ``pwr_iso_en`` starts a power-down, and ``pwr_good`` falling
alone is not acted on, so the chip raises ``pwr_iso_en`` before VDD_SW can leave its range.

Clamps
~~~~~~

Every engine output passes an AND clamp (``sg13g2_and2_1``) in the top, on VDD, which forces it to
0 while the clamp enable is low. The enable is a sequencer flop on VDD that resets to clamped and
holds its value without a clock. It is ORed with ``test_mode``, so the clamps pass in scan and the
engine's chains shift out through them. The chip drives no clamp enable of its own, since the
sequence above is the only control. ``func_off`` times the top with every clamp output held at 0.

Key rules for firmware
----------------------

Keys live only in the engine, so every key-valid flag clears at power-down. Counters and
count-valid flags are on VDD and survive a power cycle.

* A new key for a slot is loaded with a new-key load (KEY_CMD bit 8 clear), which starts that
  slot's count at 1. The link partner must get the same key and expect count 1.
* After a clean power cycle the same key is reloaded with a continuing load (bit 8 set), and the
  slot's count goes on where it stopped, as the receiver expects.
* A continuing load is refused (cause 2) when count-valid is clear. This happens after
  ``tx_rst_n`` and after isolation cut a window of that slot or found one open. POWER bit 2 shows
  that a window was cut. The slot then needs a new key at both ends, because the receiver
  discarded the cut TLP and its count is out of step with the transmitter's.
* The receiver also still holds the cut window open, and only a new key closes it there. Before
  a stream sends again after ``tx_rst_n`` or a cut, on either key set, firmware gives a new key
  to every slot of the stream whose COUNT_VALID bit is clear. A stream that is still enabled is
  disabled first, so that no TLP leaves on the other key set in between.
* A load into the slot of an open window is refused (cause 1), until the window's last TLP has
  been handed to egress. Keys are changed by loading the idle key set of a sub-stream and
  switching STREAM_CTRL's active set, which takes effect at the sub-stream's next window.
* FIXED must be written before the key load of the slots that use it. A later write takes effect
  at the next load.
* Each KEY_CMD write starts a load. Firmware waits for KEY_STATUS busy to clear before the next
  one, since a load while busy is refused (cause 4).
* A slot's counter must never reach all ones in service. A slot whose counter is all ones opens
  no more windows until a new-key load.

Scan
----

The block has seven scan chains, inserted after synthesis. Chain 0 is on reg_clk, chains 1 and
2 are the top's tx_clk registers, and chains 3 to 6 are in the engine. No chain crosses a clock
or power domain. Every ``scan_in`` and ``scan_out`` pin is on the north edge, and the lengths and
positions are in `Scan chains`_. The chains are shifted with ``scan_en`` and ``test_mode`` high
and both clock ports at 25 MHz. In test mode the clamps are open, the engine reset follows
``tx_rst_n`` and ignores ``pwr_good``, and the engine clock gate passes the clock. The engine must
be powered during scan.

Supplies
--------

VDD, VDD_SW and VSS each enter at five taps on the north edge and five on the south edge. A tap
is the end of a 10 um TopMetal1 strap that runs the full height of the block, and the whole
strap belongs to the supply pin in the abstract. The block uses no TopMetal2. Each tap of every
net on both edges must be joined to the chip's TopMetal2 straps. Where a TopMetal2 line is wider
than 5 um and runs beside another for more than 50 um, the two must be 5 um apart (the kit's rule
TM2.bR), and this includes supply straps. The tap positions are in `Supply taps`_.

The IR limit of 2% at 1.25 times the workload's power is shared out between the levels, because
their drops on VDD_SW and VSS add. Each level is held to 1% at that power, 0.8% of the supply at
the workload's power that sign-off analyses. That power is taken over the workload's stretch of
back-to-back 256-byte writes, without its set-up and drain: 211.9 mW for the top with the
engine, 183.3 mW of it in the engine, at the typical corner.

Layout tables
-------------

.. include:: integration_tables.rst

Hand-off
--------

``make handoff`` collects the views of both levels into ``build/handoff``. It reads each level's
final layout and the sign-off run of that level (``HANDOFF_RUNS``, by default ``build/signoff``),
which gives the parasitics, the netlists and the static IR drop of every supply. It fails when an
input is missing, when a sign-off run is older than the layout it read, when the boundary check
fails, or when a file has no known generator for the manifest. ``make integration-tables``
writes the layout tables of this part from the same inputs.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - contents
   * - ``ide_tx.gds``
     - layout of the top with the engine's layout merged in
   * - ``ide_tx.lef``
     - abstract of the top for placement in the chip, with its signal pins and the supply straps
       and taps of VDD, VDD_SW and VSS on TopMetal1
   * - ``ide_tx_slow.lib``, ``ide_tx_typ.lib``, ``ide_tx_fast.lib``
     - timing models of the top with the engine inside, in ``func_on`` at 1.08 V 125 C,
       1.20 V 25 C and 1.32 V -40 C
   * - ``ide_tx.v``, ``ide_tx.pg.v``
     - final netlist, without and with supply pins
   * - ``ide_tx_slow.spef``, ``ide_tx_typ.spef``, ``ide_tx_fast.spef``
     - parasitics extracted by the sign-off run, maximum RC at slow and minimum RC at fast
   * - ``ide_tx_func_on.sdc``, ``ide_tx_func_off.sdc``, ``ide_tx_scan_shift.sdc``
     - constraints of each mode with the port budgets resolved against the routed clock tree
   * - ``ide_tx.upf``
     - power intent (below)
   * - ``ide_engine/``
     - the engine's layout, abstract, timing models, netlists, parasitics and the SDC of its
       modes ``func_on`` and ``scan_shift``
   * - ``ir/LEVEL_NET.png``
     - static IR drop at 1.25 times the workload's power, of VDD, VDD_SW and VSS at the top and
       of VDD_SW and VSS in the engine
   * - ``ir/drops.txt``
     - worst drop of each net and level at 1.25 times, with the run, and the sums of both
       levels on VDD_SW and VSS
   * - ``boundary/ide_tx_slow.txt``, ``boundary/ide_tx_fast.txt``
     - boundary paths timed on the routed top and on its timing models (below)
   * - ``MANIFEST``
     - the commit (with ``dirty`` for local changes), and for every file its checksum, its
       generator and the sign-off run or layout stage it came from

Each timing model is written in a session that holds its corner alone, from the routed top with
the sign-off run's parasitics of that corner and the ``func_on`` constraints without port drivers,
so that the clock port's driver is not counted into every arc. The models hold no path from an
input to an output, since the block has none. Setup and hold arcs include the 5% OCV of the
constraints. Clock-to-output arcs leave it out, so the chip applies its own cell derate to the
model as it does to any cell. The exceptions between reg_clk and tx_clk lie inside the block and
are not in the models. The engine's timing models are the ones that the top was built and signed
off with.

``make handoff`` checks the top's models against the routed layout at the slow and fast corners.
Six boundary paths are timed both ways, input to register at ``tl_valid``, ``ll_ready`` and
``cfg_wdata[0]``, and register to output at ``tl_ready``, ``ll_data[0]`` and ``cfg_rdata[0]``,
each for setup and hold. Each is timed from or to its port alone, with no budget or uncertainty
and the same output load, and with the constraints' derates applied to the model. The check
fails when a model is missing, when the two sides differ in their input-to-output paths, or when
a slack differs by more than 10 ps. The bound allows for the interpolation of the model's tables
between the slews and loads at which it was written. It is run once more on a copy of the slow
model whose setup arc at ``tl_valid`` is 20% longer (``tests/cases/handoff_scaled_arc.py``),
which it must reject.

On the layouts of 7c2ab5e and their whole runs (``make handoff`` in a checkout of 8cc46a7 with
documentation changes not yet committed, so the manifest says ``dirty``; 34 files) every
difference was within 4.0 ps at both corners (``tl_ready`` setup at the slow corner), and the
scaled copy failed as it must. Its worst drops at 1.25 times the power of the workload's
back-to-back writes: top VDD 0.177%, VDD_SW 0.368%, VSS 0.555%; engine VDD_SW 0.107%, VSS
0.096%; both levels together VDD_SW 0.475%, VSS 0.651%. A hand-off from a clean checkout was not run.

An IR map gives the drop at every supply pin over the die, from blue (no drop) to red (the net's
worst drop). Sign-off analyses the static drop at the power of the workload's back-to-back
writes. Static drop grows in
proportion to the current, so the maps and ``drops.txt`` scale every drop by 1.25, in the same way
as the sign-off limit of 0.8% per level at the workload's power was derived from 2% at 1.25 times,
and the title says so. The title also gives the worst drop in mV and
in percent of the 1.2 V supply, and the sign-off run with its version and date. At the top the
engine is a macro whose power is only what its Liberty states, so the top's VDD_SW map shows the
engine's supply pin alone. The drop on VDD_SW across the engine's own grid is in the engine's map,
and the two levels' drops add.

Power intent
~~~~~~~~~~~~

``ide_tx.upf`` follows IEEE 1801-2009. The top domain ``TOP`` holds everything but the engine
instance ``engine``, which forms the domain ``ENGINE``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - domain
     - power
     - ground
     - elements
   * - ``TOP``
     - VDD
     - VSS
     - the top's own logic, clamps, engine clock gate, sequencer and queues
   * - ``ENGINE``
     - VDD_SW
     - VSS
     - ``engine``

VDD, VDD_SW and VSS are supply ports of the block. The board's load switch cuts VDD_SW, so the
block holds no power switch. The isolation strategy ``engine_outputs`` describes the clamps of
the RTL: every output of ``engine`` passes an ``sg13g2_and2_1`` in the top, on VDD, which forces
it to 0 while ``clamp_enable`` is low. There are no isolation cells to insert or map. The power
state table has two states.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - state
     - VDD
     - VDD_SW
     - VSS
   * - ``engine_on``
     - on, 1.08 to 1.32 V
     - on, 1.08 to 1.32 V
     - 0 V
   * - ``engine_off``
     - on, 1.08 to 1.32 V
     - off
     - 0 V

``make check-upf`` reads the power intent with OpenROAD onto the routed top. It holds the domains'
supplies to the layout's supply pins and to the engine's and the clamps' supply pins. It checks
that every engine output reaches a clamp on VDD through buffers, inverters and delay cells only,
and that all clamps take their enable from one driver at one polarity. The names that only the
RTL holds (``clamp_enable``, ``engine``) are checked on the elaborated RTL. Two broken copies,
made by the cases ``tests/cases/upf_engine_misnamed.sed`` and
``tests/cases/upf_signal_misnamed.sed``, must fail it.

Antennas at the engine's edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine's abstract carries no gate areas, so the router's antenna repair cannot see the gates
behind the engine's inputs. The top therefore places an antenna diode beside each engine input pin
and beside each gate that an engine output drives. ``make check-antenna`` checks the top's GDS with
a copy of the kit's antenna deck, made at run time, that counts a diode only from the metal layer
that joins it to the gate. Gates up to a ratio of 220 against the limit of 200 are accepted from
that copy. The check runs for over half an hour and is not part of CI.

On the routed top built from commit a978cb5 (454 diodes at engine inputs, 184 behind engine
outputs) the check found no gate over a ratio of 200 in 66 minutes, and the case
``tests/cases/antenna_late_diode.py`` failed it as it must (ratio 278.6). The same top built
without the diodes, from commit f5c43ba, found none either, so on this layout the diodes are a
margin rather than a repair.


Open items
----------

These are the open items of the README, as they bear on integration:

* Flat timing across both levels misses setup by 0.111 ns at the slow corner in func_on, on one
  path inside the engine (GHASH), which the engine's own sign-off passes at +0.179 ns; the
  boundary paths between the levels meet.
* The top-level bench alone catches 76.7% and 55.0% of the engine's drawn mutants (the engine's
  own bench brings them to 86.7% and 75%), below the 85% and 70% that bind at a release.
* Release 1.0 is not made: the kit's extra rules were not run on the final layouts, and no
  release run of the sign-off command was made.
