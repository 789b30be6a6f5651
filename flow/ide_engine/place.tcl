set level ide_engine
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist}
set blocks {}
source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/port_tree.tcl

load_stage ide_engine 1_floorplan
read_sdc flow/ide_engine/constraints/func_on.sdc
source flow/lib/rc.tcl

# repair effort
# The repairs before routing run at the router's high effort, with speed
# priced over area: see the hook's notes.
source $::env(REPAIR_EFFORT)
repair_effort

# first placement
# No region holds a unit. Held in a block under the north edge, GHASH walled
# off the middle, the cells outside packed against it and the columns' inner
# mouths, and the router's first iterations climbed past 200,000 violations,
# where the free placement routed clean (runs/layout_r4.rst).
global_placement -timing_driven -routability_driven -density 0.70

# scan chains by location, four on the engine's clock
scan_stitch tx_clk {0 1 2 3}

# port buffers, once the scan ports have their chains
buffer_ports

# one tie cell beside each tied pin
# Synthesis ties the reset pins of the registers without a reset to one cell,
# whose net of some 14,000 pins spanned the die as a buffer tree, and sign-off
# read slews over the limit on it.
repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1 sg13g2_tielo/L_LO
global_placement -incremental -timing_driven -density 0.70

# reset and scan enable trees
# The repair steps buffered the reset as a chain of 35 cells along its
# Steiner tree (4.9 ns, recovery missed by 0.38 ns at sign-off), and the
# scan enable's slew broke the limit at the far end of its own chain. The
# kit's fanout limit of 8 binds these trees too.
build_port_tree eng_rst_n 8
build_port_tree scan_en 8

# repair and legalize
estimate_parasitics -placement
repair_design -cap_margin 10 -slew_margin 10 -max_wire_length $max_wire_length
repair_timing -setup -setup_margin 0.3
detailed_placement
# Legalization moves cells off the positions that repair judged, so the
# worst paths are repaired again on the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.3
detailed_placement
optimize_mirroring
check_placement

save_stage ide_engine 2_place
report_stage ide_engine 2_place
