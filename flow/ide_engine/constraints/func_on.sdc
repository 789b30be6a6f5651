# clocks
create_clock -name tx_clk -period 8.0 [get_ports tx_clk]
set_clock_uncertainty -setup 0.24 [get_clocks tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks tx_clk]

# mode
# functional capture: the scan muxes pass D and nothing in the engine is in test
set_case_analysis 0 [get_ports scan_en]
# test_mode is held low outside scan, so it selects no test path here
set_case_analysis 0 [get_ports test_mode]

set scan_budget 3.0
source flow/ide_engine/constraints/ports.sdc
