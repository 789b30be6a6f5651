# clocks
# both clock ports carry the tester's shift clock
create_clock -name tx_clk -period 40.0 [get_ports tx_clk]
set_clock_uncertainty -setup 1.2 [get_clocks tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks tx_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.2 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# mode
# shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# the tester holds test_mode high for the whole of shift, which opens the
# engine's clock gate and the clamps and takes the resets from the pins
set_case_analysis 1 [get_ports test_mode]

set scan_budget 10.0
source flow/ide_tx/constraints/interfaces.sdc
