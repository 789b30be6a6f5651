# nets of ports under case analysis
# The repairs leave the nets of ports that the constraints hold by case
# analysis (scan_en and test_mode at 0 in func_on) with all their loads
# (RSZ-9702); the router's repair_design buffers them only when given
# -case_ports. Sign-off judges their slew in every mode.
proc repair_case_port_nets {margin} {
  repair_design -case_ports -slew_margin $margin -cap_margin $margin
}

# loads of a routed net taken behind a buffer of their own
# insert_buffer puts one buffer ahead of the given load pins, at the given
# place in microns, which the next detailed placement legalises.
proc buffer_far_loads {net_name load_pins x y name} {
  set net [get_nets -quiet $net_name]
  if {$net eq ""} {
    error "buffer_far_loads: no net $net_name"
  }
  set pins {}
  foreach pin $load_pins {
    set found [get_pins -quiet $pin]
    if {$found eq "" || [get_full_name [get_nets -of_objects $found]] ne $net_name} {
      error "buffer_far_loads: $pin is not a load of $net_name"
    }
    lappend pins $found
  }
  # the port's tree is kept from the repairs (dont_touch); it is opened for
  # the insertion and kept again with the new buffer and net
  set cells [get_cells -of_objects $pins]
  unset_dont_touch $cells
  unset_dont_touch $net
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  set_dont_touch $cells
  set_dont_touch $net
  set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pins] -filter "direction == output"]]
  set_dont_touch [get_nets -of_objects $pins]
  return $buffer
}
