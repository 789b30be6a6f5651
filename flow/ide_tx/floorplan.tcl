set level ide_tx
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set blocks {ide_engine}
source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl

read_verilog build/synth/ide_tx/synth.v
link_design ide_tx
source flow/lib/rc.tcl

# outline
# The engine fills the core below the always-on band, with a gap on every
# side, and the die takes the aspect ratio of 1.6 from its width.
set engine [lindex [get_cells -filter "ref_name == ide_engine" *] 0]
set engine_master [[ord::get_db] findMaster ide_engine]
set unit_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set engine_width [expr {[$engine_master getWidth] / double($unit_dbu)}]
set engine_height [expr {[$engine_master getHeight] / double($unit_dbu)}]
set aspect 1.6
set margin 20.16
set gap 20.16
set row_height 3.78
set site_width 0.48
set die_width [expr {$engine_width + 2 * ($margin + $gap)}]
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set core_rows [expr {int(round(($die_width / $aspect - 2 * $margin) / $row_height))}]
set die_height [expr {$core_rows * $row_height + 2 * $margin}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source flow/lib/tracks.tcl
set core [[ord::get_db_block] getCoreArea]
set core_top [expr {[$core yMax] / double($unit_dbu)}]
set core_right [expr {[$core xMax] / double($unit_dbu)}]
set band_bottom [expr {$margin + $gap + $engine_height + $gap}]
puts [format "outline: die %.2f x %.2f um, engine %.2f x %.2f um, band %.2f um high" $die_width $die_height $engine_width $engine_height [expr {$core_top - $band_bottom}]]

# engine, south of the band
place_macro -macro_name [get_full_name $engine] -location [list [expr {$margin + $gap}] [expr {$margin + $gap}]] -orientation R0

# egress queues
# Both sit side by side in the east half against the north edge, pins facing
# south to the egress logic, the payload queue at the east end.
set payload [get_full_name [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]]
set header [get_full_name [get_cells -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *]]
set queue_width 784.48
set payload_height 191.34
set header_height 118.78
set payload_left [expr {$core_right - $queue_width}]
set header_left [expr {$payload_left - 20.16 - $queue_width}]
place_macro -macro_name $payload -location [list $payload_left [expr {$core_top - $payload_height}]] -orientation R0
place_macro -macro_name $header -location [list $header_left [expr {$core_top - $header_height}]] -orientation R0

# keep the gap round the engine free of cells
set block [ord::get_db_block]
proc hard_blockage {left bottom right top} {
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] [expr {int($left * $unit)}] [expr {int($bottom * $unit)}] [expr {int($right * $unit)}] [expr {int($top * $unit)}]
}
hard_blockage $margin $margin $core_right [expr {$margin + $gap}]
hard_blockage $margin $margin [expr {$margin + $gap}] $band_bottom
hard_blockage [expr {$core_right - $gap}] $margin $core_right $band_bottom
hard_blockage $margin [expr {$band_bottom - $gap}] $core_right $band_bottom
# A row that ends 2 um from a queue's edge left a PWell under 1.8 um wide
# between its cells' NWell and the SRAM's (NW.b1), so rows stop 4 um short.
cut_rows -halo_width_x 4 -halo_width_y 4

# engine clock gate, in the band right above the engine's clock pin
set gate [$block findInst [get_full_name [get_cells -filter "ref_name == sg13g2_slgcp_1" *engine_clock_gate*]]]
set clock_pin [[$block findInst [get_full_name $engine]] findITerm tx_clk]
set clock_x [[$clock_pin getBBox] xMin]
$gate setLocation $clock_x [expr {int(($band_bottom + $row_height) * $unit_dbu)}]
$gate setPlacementStatus PLACED

# pins
# Ingress on the west edge and egress on the east edge, both within the band.
# The register port, power controls, reg_clk and scan sit in the west half of
# the north edge, above the register port and the sequencer, and tx_clk with
# its reset at the middle.
set band_edge [format "%.2f-%.2f" $band_bottom $core_top]
set_io_pin_constraint -pin_names [get_ports tl_*] -region left:$band_edge
set_io_pin_constraint -pin_names [get_ports ll_*] -region right:$band_edge
set west_half [format "0-%.2f" [expr {$die_width / 2 - 100.0}]]
set_io_pin_constraint -pin_names [get_ports {cfg_* pwr_* reg_clk reg_rst_n scan_*  test_mode}] -region top:$west_half
set middle [format "%.2f-%.2f" [expr {$die_width / 2 - 100.0}] [expr {$die_width / 2 + 100.0}]]
set_io_pin_constraint -pin_names [get_ports {tx_clk tx_rst_n}] -region top:$middle
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# scan flops
# Synchronizer and reset synchronizer flops stay plain.
scan_swap {*_sync.*}

# constraints, once the flops have their final cells
read_sdc flow/ide_tx/constraints/func_on.sdc

# power grid
source flow/ide_tx/grid.tcl

save_stage ide_tx 1_floorplan
report_stage ide_tx 1_floorplan
