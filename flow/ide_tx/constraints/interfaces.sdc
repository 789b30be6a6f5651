# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {tx_clk reg_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set tx_side [at_mean_arrival tx_clk]
set reg_side [at_mean_arrival reg_clk]

# ingress from the transaction layer, tx_clk
set_input_delay {*}$tx_side -max 3.2 [get_ports {tl_valid tl_data* tl_sop tl_eop tl_dw_en* tl_stream* tl_substream* tl_ide}]
set_input_delay {*}$tx_side -min 0.0 [get_ports {tl_valid tl_data* tl_sop tl_eop tl_dw_en* tl_stream* tl_substream* tl_ide}]
set_output_delay {*}$tx_side -max 3.2 [get_ports tl_ready]
set_output_delay {*}$tx_side -min 0.0 [get_ports tl_ready]

# egress to the link layer, tx_clk
set_input_delay {*}$tx_side -max 4.0 [get_ports ll_ready]
set_input_delay {*}$tx_side -min 0.0 [get_ports ll_ready]
set_output_delay {*}$tx_side -max 4.0 [get_ports {ll_valid ll_data* ll_sop ll_eop ll_dw_en* ll_ide ll_abort}]
set_output_delay {*}$tx_side -min 0.0 [get_ports {ll_valid ll_data* ll_sop ll_eop ll_dw_en* ll_ide ll_abort}]

# register port, reg_clk
set_input_delay {*}$reg_side -max 9.0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$reg_side -min 0.0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$reg_side -max 9.0 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$reg_side -min 0.0 [get_ports {cfg_ack cfg_rdata*}]

# scan, chain 0 on reg_clk and the rest on tx_clk
set_input_delay {*}$reg_side -max $scan_budget [get_ports {scan_in[0]}]
set_input_delay {*}$reg_side -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$reg_side -max $scan_budget [get_ports {scan_out[0]}]
set_output_delay {*}$reg_side -min 0.0 [get_ports {scan_out[0]}]
set tx_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set tx_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$tx_side -max $scan_budget $tx_scan_in
set_input_delay {*}$tx_side -min 0.0 $tx_scan_in
set_output_delay {*}$tx_side -max $scan_budget $tx_scan_out
set_output_delay {*}$tx_side -min 0.0 $tx_scan_out

# crossings between reg_clk and tx_clk
# The request and its held command cross to tx_clk only through the register
# port's handshake: the request into a two-flop synchronizer, the command
# words read once the synchronized request is seen, at least two tx_clk
# cycles later. One tx_clk period bounds the wires without timing the clocks
# against each other, and hold has no meaning across unrelated clocks.
set request [get_cells {*port.request$* *port.command_*}]
set_max_delay 8.0 -ignore_clock_latency -from $request -to [get_clocks tx_clk]
set_false_path -hold -from $request -to [get_clocks tx_clk]
# The acknowledge and the read data it qualifies return to reg_clk the same way.
set acknowledge [get_cells {*port.acknowledge$* *port.response*}]
set_max_delay 8.0 -ignore_clock_latency -from $acknowledge -to [get_clocks reg_clk]
set_false_path -hold -from $acknowledge -to [get_clocks reg_clk]

# asynchronous inputs
# pwr_iso_en and pwr_good enter only through the sequencer's synchronizer,
# so only a bound on the wire applies.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {pwr_iso_en pwr_good}]
set_false_path -hold -from [get_ports {pwr_iso_en pwr_good}]
# Both resets assert asynchronously and are released through reset
# synchronizers, or come straight from the pins in test mode while the
# clocks are stopped.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {tx_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {tx_rst_n reg_rst_n}]
