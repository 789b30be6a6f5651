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
and ignores ``pwr_good``, and the engine clock gate passes the clock. The engine must be powered during scan.
