# clocks
create_clock -name tx_clk -period 40.0 [get_ports tx_clk]
set_clock_uncertainty -setup 1.2 [get_clocks tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks tx_clk]

# mode
# shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# the tester holds test_mode high for the whole of shift
set_case_analysis 1 [get_ports test_mode]

set scan_budget 12.0
source flow/ide_engine/constraints/ports.sdc
