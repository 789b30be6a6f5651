set level ide_tx
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set blocks {ide_engine}
source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl

load_stage ide_tx 1_floorplan
read_sdc flow/ide_tx/constraints/func_on.sdc
source flow/lib/rc.tcl

# first placement
global_placement -timing_driven -density 0.70 -pad_left 1 -pad_right 1

# scan chains by location: chain 0 on reg_clk, chains 1 and 2 on tx_clk
scan_stitch reg_clk {0}
scan_stitch tx_clk {1 2}

# port buffers, once the scan ports have their chains
# Later repair swapped some port buffers for inverters and moved a gate onto
# one port's own net, so the buffers are kept as placed. The clock ports are
# left to the tree.
buffer_ports
set port_buffers {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] ne "SIGNAL" || [$port getName] in {tx_clk reg_clk}} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  foreach pin [$net getITerms] {
    set cell [$pin getInst]
    if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      lappend port_buffers [$cell getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]

# clamps
# Repair folds some clamps into the gates behind them and clones the clamp
# enable, after which the isolation that the power intent states no longer
# names real cells. The clamps and the enable's driver are kept as drawn from
# here on, after the port buffers, which a kept driver would refuse. Their
# nets may still be buffered.
set clamps [get_cells -filter "ref_name == sg13g2_and2_1" *engine_clamp*]
set_dont_touch $clamps
set clamp_enable [get_nets -of_objects [get_pins -of_objects $clamps -filter "name == B"]]
set_dont_touch [get_cells -of_objects [get_pins -of_objects $clamp_enable -filter "direction == output"]]

# placement with the port buffers
global_placement -incremental -timing_driven -density 0.70 -pad_left 1 -pad_right 1

# repair and legalize
estimate_parasitics -placement
repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup -setup_margin 0.05
detailed_placement
optimize_mirroring
check_placement

save_stage ide_tx 2_place
report_stage ide_tx 2_place
