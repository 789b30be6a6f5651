set level ide_engine
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist}
set blocks {}
source flow/lib/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl

read_verilog build/synth/ide_engine/synth.v
link_design ide_engine
source flow/lib/rc.tcl

# outline
# The engine spans the top's core below the always-on band. Its outline was
# sized from the R = 4 netlist at 62% utilization, with the top's aspect
# ratio of 1.6, and is held fixed from RTL freeze on: 6330 sites by 387 rows.
set site_width 0.48
set row_height 3.78
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set sites 6330
set rows 387
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set contents [instance_area]
puts [format "outline: contents %.0f um2, core %.2f x %.2f um (%.1f%% filled), die %.2f x %.2f um" $contents $core_width $core_height [expr {100.0 * $contents / ($core_width * $core_height)}] $die_width $die_height]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/lib/tracks.tcl

# round-key banks
# Round unit u performs rounds u+1, u+5, u+9 and u+13, and bank 0's key is
# added at the ring's entry, ahead of unit 0. The west column holds bank 0
# and units 0 and 3, the east column units 1 and 2, so that the ring runs
# round the middle: 0 to 1 across its south end, 1 to 2 up the east column,
# 2 to 3 across its north end and 3 to 0 down the west column. Each column
# lists its banks from south to north in the order of its units, and each
# two that follow each other face across a channel: the lower one mirrored
# (MX) with its pins at its top edge, the upper one upright (R0) with its pins
# at its bottom edge. Units 0 and 3 meet in the channel of banks 13 and 12,
# which the ring's link from 3 to 0 crosses.
set round_units 4
proc unit_banks {unit} {
  set found {}
  for {set round [expr {$unit + 1}]} {$round <= 14} {incr round $::round_units} {
    lappend found $round
  }
  return $found
}
set columns [dict create \
  west [concat 0 [unit_banks 0] [lreverse [unit_banks 3]]] \
  east [concat [unit_banks 1] [unit_banks 2]]]
set bank_width 784.48
set bank_height 64.36
set back_gap 10.08
set column_inset 151.2
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set pairs 4
set channel [expr {($core_height - 2 * $pairs * $bank_height - ($pairs - 1) * $back_gap) / $pairs}]
set pair_pitch [expr {2 * $bank_height + $channel + $back_gap}]
puts [format "banks: channels %.2f um high, pairs %.2f um apart" $channel $pair_pitch]
set banks {}
foreach inst [get_cells -filter "ref_name == RM_IHPSG13_1P_64x64_c2_bm_bist" *] {
  regexp {\[([0-9]+)\]} [get_full_name $inst] -> index
  dict set banks $index [get_full_name $inst]
}
set column_x [dict create west [expr {$core_left + $column_inset}] east [expr {$core_right - $column_inset - $bank_width}]]
dict for {column order} $columns {
  set x [dict get $column_x $column]
  foreach {lower upper} $order {
    set pair [expr {[lsearch $order $lower] / 2}]
    set lower_y [expr {$core_bottom + $pair * $pair_pitch}]
    place_macro -macro_name [dict get $banks $lower] -location [list $x $lower_y] -orientation MX
    if {$upper ne ""} {
      place_macro -macro_name [dict get $banks $upper] -location [list $x [expr {$lower_y + $bank_height + $channel}]] -orientation R0
    }
  }
}

# keep cells out of the narrow gaps between banks that stand back to back
set block [ord::get_db_block]
set unit_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {column x} $column_x {
  for {set pair 0} {$pair < $pairs - 1} {incr pair} {
    set bottom [expr {$core_bottom + $pair * $pair_pitch + 2 * $bank_height + $channel}]
    odb::dbBlockage_create $block [expr {int($x * $unit_dbu)}] [expr {int($bottom * $unit_dbu)}] \
      [expr {int(($x + $bank_width) * $unit_dbu)}] [expr {int(($bottom + $back_gap) * $unit_dbu)}]
  }
}

# keep a strip along each bank's pin edge free of cells, so that the router
# reaches the pins where a channel's nets crowd out of its mouth
set pin_halo [expr {2 * $row_height}]
foreach bank [dict values $banks] {
  set inst [$block findInst $bank]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + int($pin_halo * $unit_dbu)}]
  } else {
    odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - int($pin_halo * $unit_dbu)}] [$box xMax] [$box yMin]
  }
}
# A cell diagonal to a bank's corner, in a row that ends 2 um from the bank,
# left a PWell under 1.8 um wide between its NWell and the bank's (NW.b1), so
# the corners keep 4 um clear.
set corner_clear [expr {int(4.0 * $unit_dbu)}]
foreach bank [dict values $banks] {
  set box [[$block findInst $bank] getBBox]
  foreach x [list [$box xMin] [$box xMax]] {
    foreach y [list [$box yMin] [$box yMax]] {
      odb::dbBlockage_create $block [expr {$x - $corner_clear}] [expr {$y - $corner_clear}] [expr {$x + $corner_clear}] [expr {$y + $corner_clear}]
    }
  }
}
cut_rows -halo_width_x 2 -halo_width_y 2

# pins
# Every port faces the top's band, so all of them lie on the north edge,
# between the bank columns where the engine's port registers sit. GHASH's
# ports take the middle 400 um, over the region that holds GHASH.
set pins_from [expr {$core_left + $column_inset + $bank_width + 20.0}]
set pins_to [expr {$core_right - $column_inset - $bank_width - 20.0}]
set middle [expr {($core_left + $core_right) / 2.0}]
set_io_pin_constraint -pin_names [get_ports gh_*] -region top:[expr {$middle - 200.0}]-[expr {$middle + 200.0}]
set other_ports {}
foreach port [get_ports *] {
  if {![string match gh_* [get_full_name $port]]} {
    lappend other_ports $port
  }
}
set_io_pin_constraint -pin_names $other_ports -region top:$pins_from-$pins_to
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# scan flops
scan_swap {}

# constraints, once the flops have their final cells
read_sdc flow/ide_engine/constraints/func_on.sdc

# power grid
source flow/ide_engine/grid.tcl

save_stage ide_engine 1_floorplan
report_stage ide_engine 1_floorplan
