# a 6 pF load on the clock port's net delays every sink of tx_clk
set_load 6.0 [get_nets tx_clk]
