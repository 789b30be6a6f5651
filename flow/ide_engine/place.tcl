set level ide_engine
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist}
set blocks {}
source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/regions.tcl
source flow/lib/port_tree.tcl

load_stage ide_engine 1_floorplan
read_sdc flow/ide_engine/constraints/func_on.sdc
source flow/lib/rc.tcl

# repair effort
# The repairs before routing run at the router's high effort, with speed
# priced over area: see the hook's notes.
source $::env(REPAIR_EFFORT)
repair_effort

# GHASH's region
# Left free, the placer spread GHASH over the east column of banks, which
# its operand nets can cross on Metal5 alone: the router took them round the
# banks, up to 3.5 mm of wire between cells 0.4 mm apart, and setup missed
# by 0.97 ns at sign-off. For the first placement GHASH's cells are held in
# a block between the columns under the north edge, where its ports lie, at
# 65% of the block's area.
set unit_of [label_units]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west [$core xMin]
set east [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {[$box xMax] < $middle} {
    set west [expr {max($west, [$box xMax])}]
  } else {
    set east [expr {min($east, [$box xMin])}]
  }
}
set ghash_x0 [expr {$west / double($dbu) + 20.0}]
set ghash_x1 [expr {$east / double($dbu) - 20.0}]
set ghash_y1 [expr {[$core yMax] / double($dbu)}]
set ghash_height [expr {[units_area $unit_of {u_ghash gh_tag}] / 0.65 / ($ghash_x1 - $ghash_x0)}]
unit_region ghash $unit_of {u_ghash gh_tag} [list $ghash_x0 [expr {$ghash_y1 - $ghash_height}] $ghash_x1 $ghash_y1]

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
drop_region ghash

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
