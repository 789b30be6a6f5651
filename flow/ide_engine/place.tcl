set level ide_engine
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist}
set blocks {}
source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl

load_stage ide_engine 1_floorplan
read_sdc flow/ide_engine/constraints/func_on.sdc
source flow/lib/rc.tcl

# first placement
global_placement -timing_driven -density 0.70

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

# repair and legalize
estimate_parasitics -placement
repair_design -cap_margin 10 -slew_margin 10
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
