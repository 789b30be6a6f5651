# repair on extracted wires
# The router's own repair command extracts the routed wires, repairs slew,
# setup and hold, routes the changes and extracts again, and takes back a
# round that made things worse. -exact extracts every net, not only those
# near the changes.
proc repair_on_routed_wires {setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args "-ext_model_file $::extraction_rules -exact" -design_args "-cap_margin 10 -slew_margin 10"
}
