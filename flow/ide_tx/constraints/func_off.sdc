# clocks
create_clock -name tx_clk -period 8.0 [get_ports tx_clk]
set_clock_uncertainty -setup 0.24 [get_clocks tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks tx_clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# mode
# functional capture: the scan muxes pass D
set_case_analysis 0 [get_ports scan_en]
# test_mode is held low outside scan
set_case_analysis 0 [get_ports test_mode]

# engine off
# The sequencer has closed the engine's clock gate, so the engine's registers
# see no clock and its ports are not timed.
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *engine_clock_gate*] -filter "direction == input && name == GATE"]
# The clamps hold every engine output at 0 while VDD_SW is off, so nothing
# from the engine reaches the always-on registers.
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_and2_1" *engine_clamp*] -filter "name == B"]

set scan_budget 2.0
source flow/ide_tx/constraints/interfaces.sdc
