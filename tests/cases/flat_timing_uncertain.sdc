# 7 ns of setup uncertainty on tx_clk leaves no path with positive slack
set_clock_uncertainty -setup 7.0 [get_clocks tx_clk]
