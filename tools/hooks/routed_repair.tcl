# repair on extracted wires
# The router's own repair command extracts the routed wires, repairs slew,
# setup and hold, routes the changes and extracts again, and takes back a
# round that made things worse. -exact extracts every net, not only those
# near the changes.
proc repair_on_routed_wires {setup_margin hold_margin {design_margin 10}} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args "-ext_model_file $::extraction_rules -exact" -design_args "-cap_margin $design_margin -slew_margin $design_margin"
}

# closing repair on a routed layout
# Rounds go on (-more_rounds), with area spent more freely on speed than the
# router's default price. Neither repair is given -all_gains: with it, the
# end of a narrow miss moves the clocks of late registers later through
# single-load buffers below the tree's leaves. Without it the clock tree
# stays as the tree stage and the late-branch sizing of the ECO made it.
proc close_on_routed_wires {setup_margin hold_margin design_margin} {
  set_opt_config -area_per_period 20
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -more_rounds -rounds 6 -extract_args "-ext_model_file $::extraction_rules -exact" -design_args "-cap_margin $design_margin -slew_margin $design_margin"
}
