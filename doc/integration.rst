Integration
===========

The block is placed between the transaction layer (west) and the link layer (east) of the
endpoint, with its register port, power pins and scan pins on the north edge. This part gives
what the chip and its firmware must do around it.


Clocks
------

``tx_clk`` (125 MHz) comes from the PHY PLL and ``reg_clk`` (50 MHz) from the chip's register
bus, with no phase relation between them. In scan shift both clock ports carry the 25 MHz shift
clock. The block's tx_clk insertion delay is at most 3.0 ns to every register and SRAM in both
power domains, and the neighbors on ``tl_`` and ``ll_`` balance their own trees to the same
target, so that the port budgets (3.2 ns at ingress and 4.0 ns at egress) hold without extra
skew.


Resets
------

``tx_rst_n`` and ``reg_rst_n`` are active low and may be asserted asynchronously. Each must be held
low for at least 80 ns (8 tx_clk and 4 reg_clk cycles), with both clocks running. This is more than
either domain needs alone, because it also covers the other domain's side of the register
handshake. ``tx_rst_n`` must also reset the link layer's transmit side, because a tx_clk reset cuts
any TLP on egress with no end beat and the link layer would otherwise join its pieces to the next
TLP. After ``tx_rst_n`` the registers hold their reset values, every stream is disabled, and every
key-valid and count-valid flag is clear, so firmware configures the streams again and loads new
keys. ``reg_rst_n`` alone only abandons the register access in flight. An abandoned write may have
been executed once or not at all, so firmware repeats it, or reads the register back where it can.


Power sequencing
----------------

The engine and its banks are on VDD_SW, which a board load switch cuts when no IDE stream is up.
Everything else, including the register port and the bypass, is on VDD.

To power down, firmware disables the IDE streams (or lets them idle), then the chip raises
``pwr_iso_en``. The load switch may open no earlier than 24 tx_clk cycles (192 ns) after
``pwr_iso_en`` rises, or once POWER bit 0 reads 0. ``pwr_iso_en`` stays high until power is back
and ``pwr_good`` is high. An IDE TLP that is in flight when isolation is requested is ended with
``ll_abort``, and the link layer nullifies it.

To power up, the switch closes and ``pwr_good`` rises with ``pwr_iso_en`` low. The sequencer
starts the engine clock, releases the engine reset, releases the clamps and raises ``eng_on``,
about 10 tx_clk cycles after ``pwr_good``. Firmware waits for POWER bit 0 to read 1, then
reloads keys. POWER bit 0 clears at power-down as soon as the clamps are set.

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
or power domain. ``scan_in`` and ``scan_out`` are on the north edge west of the register port.
In test mode (``test_mode`` high) the clamps are open, the engine reset follows ``tx_rst_n``
and ignores ``pwr_good``, and the engine clock gate passes the clock. The engine must be
powered during scan.

Hand-off
--------

``make handoff`` collects the views of both levels into ``build/handoff``. It reads each level's
final layout and the sign-off run of that level (``HANDOFF_RUNS``, by default ``build/signoff``),
which gives the parasitics, the netlists and the static IR drop of every supply. It fails when an
input is missing or when a sign-off run is older than the layout it read.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - contents
   * - ``ide_tx.gds``
     - layout of the top with the engine's layout merged in
   * - ``ide_tx.lef``
     - abstract of the top for placement in the chip
   * - ``ide_tx_slow.lib``, ``ide_tx_typ.lib``, ``ide_tx_fast.lib``
     - timing models in ``func_on`` at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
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
     - static IR drop of VDD, VDD_SW and VSS at the top, and of VDD_SW and VSS in the engine
   * - ``SHA256SUMS``
     - checksums of the files above

Each timing model is written in a session that holds its corner alone, from the ``func_on``
constraints without port drivers, so that the clock port's driver is not counted into every arc.
The engine's timing models are the ones that the top was built and signed off with.

An IR map gives the drop at every supply pin over the die, from blue (no drop) to red (the net's
worst drop), and its title gives the worst drop and its share of the 1.2 V supply. At the top the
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
