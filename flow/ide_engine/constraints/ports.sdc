# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# the views of the hardened engine are written without drivers, so the top's
# own tree and clamps time its ports
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports tx_clk]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set top_side [at_mean_arrival tx_clk]

# engine ports, registered at the boundary. ks_sub, ks_slot and ks_iv also
# feed the start match before their input registers
set inputs [delete_from_list [all_inputs -no_clocks] [get_ports {scan_en test_mode scan_in*}]]
set_input_delay {*}$top_side -max 3.0 $inputs
set_input_delay {*}$top_side -min 0.0 $inputs
set outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
set_output_delay {*}$top_side -max 3.0 $outputs
set_output_delay {*}$top_side -min 0.0 $outputs

# scan
set_input_delay {*}$top_side -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$top_side -min 0.0 [get_ports scan_in*]
set_output_delay {*}$top_side -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$top_side -min 0.0 [get_ports scan_out*]
