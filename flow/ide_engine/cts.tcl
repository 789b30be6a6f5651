set level ide_engine
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist}
set blocks {}
source flow/lib/setup.tcl
source flow/lib/stage.tcl

load_stage ide_engine 2_place
read_sdc flow/ide_engine/constraints/func_on.sdc
source flow/lib/rc.tcl

# repair effort
# The repairs before routing run at the router's high effort, with speed
# priced over area: see the hook's notes.
source $::env(REPAIR_EFFORT)
repair_effort

# clock tree
# The kit's fanout limit of 8 holds on clock nets too, so leaves take eight
# sinks at most.
# Skew is held to 0.9 ns: spent freely on setup, it put one port register
# 0.55 ns off the mean of the port registers, over sign-off's 0.5 ns, and
# the store's head registers 0.9 ns after the banks that they write.
# The route stage keeps the tree's nets above the leaves on Metal4 and
# Metal5, and the tree is built for those layers: on the placed engine of
# 3b06cbf it then came out 7 levels deep (estimate 1.397 to 1.485 ns) where
# with Metal2 to Metal5 it was 8 (1.614 to 1.711 ns). The leaf nets keep the
# signal layers.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
source $::env(CLOCK_TREE)
bounded_clock_tree 0.9 -sink_clustering_size 8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 -apply_ndr none
set_propagated_clock [all_clocks]

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc flow/ide_engine/constraints/func_on.sdc
set_propagated_clock [all_clocks]

# repair
# Sign-off reads the slow corner with the extraction's maximum RC, about 11%
# over the nominal wires that the flow estimates, so setup keeps a margin.
estimate_parasitics -placement
repair_design -cap_margin 10 -slew_margin 10 -max_wire_length $max_wire_length
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

save_stage ide_engine 3_cts
report_stage ide_engine 3_cts
report_clock_skew > build/layout/ide_engine/reports/3_cts.skew.txt
