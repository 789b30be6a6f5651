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
# test_mode is held low outside scan, which selects the synchronized resets,
# the sequencer's clamp enable and the sequencer's clock gate enable
set_case_analysis 0 [get_ports test_mode]

set scan_budget 2.0
source flow/ide_tx/constraints/interfaces.sdc
