set level ide_tx
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set blocks {ide_engine}
source flow/lib/setup.tcl
source flow/lib/stage.tcl

load_stage ide_tx 3_cts
set ::clock_tree_built 1
read_sdc flow/ide_tx/constraints/func_on.sdc
set_propagated_clock [all_clocks]
source flow/lib/rc.tcl

# antenna diodes at the engine's edge
# The engine's abstract gives no gate area behind its pins, so the router's
# antenna repair sees neither the gates behind the engine's inputs nor the
# wires that its outputs run to the top's gates. A diode goes beside each
# input pin, in the first row above the engine, and beside each gate that an
# output drives.
set block [ord::get_db_block]
set engine [$block findInst [get_full_name [get_cells -filter "ref_name == ide_engine" *]]]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set engine_top [[$engine getBBox] yMax]
set first_row ""
foreach row [$block getRows] {
  set row_bottom [[$row getBBox] yMin]
  if {$row_bottom >= $engine_top && ($first_row eq "" || $row_bottom < $first_row)} {
    set first_row $row_bottom
  }
}
if {$first_row eq ""} {
  error "no row above the engine for its input diodes"
}
proc add_diode {master name net x y} {
  set instance [odb::dbInst_create [ord::get_db_block] $master $name]
  $instance setLocation $x $y
  $instance setPlacementStatus PLACED
  [$instance findITerm A] connect $net
}
set input_diodes 0
set load_diodes 0
foreach pin [$engine getITerms] {
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$pin isInputSignal]} {
    set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
    add_diode $diode engine_input_antenna_$input_diodes $net $x $first_row
    incr input_diodes
  } elseif {[$pin isOutputSignal]} {
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [$load getInst] eq $engine} continue
      lassign [[$load getInst] getLocation] x y
      add_diode $diode engine_load_antenna_$load_diodes $net $x $y
      incr load_diodes
    }
  }
}
puts "antenna diodes: $input_diodes at engine inputs, $load_diodes at gates behind engine outputs"
global_connect
detailed_placement
check_placement

# hold margin into the engine
# Flat timing of both levels read hold into the engine's key inputs up to
# 0.26 ns worse at the fast corner than the engine's timing view does, so
# these repairs ask 0.3 ns more hold at the engine's clock pin. The
# constraints keep their own uncertainty.
set_clock_uncertainty -hold 0.35 [get_pins engine/tx_clk]

# clock trunks first
# The tree's nets above the leaves are routed first, each within 1.6 times
# its pins' half perimeter and 50 um: see the hook's notes.
source $::env(CLOCK_ROUTING)
route_clock_trunks_first 1.6 50

# global route
# Metal2 is crowded by the cells' pins, so it keeps the most room back.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file build/layout/ide_tx/reports/4_route.congestion.rpt
estimate_parasitics -global_routing
repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup -setup_margin 0.3
# Flat timing of both levels read hold into the engine's input registers up
# to 0.13 ns worse than the engine's views tell the top, so hold keeps 0.2 ns.
repair_timing -hold -hold_margin 0.15
detailed_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas sg13g2_antennanp

# detailed route
detailed_route -output_drc build/layout/ide_tx/reports/4_route.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_end_iter 30

# repair on extracted wires
# Long operand nets load their drivers more than the global route's
# estimate, so slew, setup and hold are repaired once more on the routed
# wires. The setup margin stands for sign-off's maximum RC at the slow corner.
source $::env(ROUTED_REPAIR)
repair_on_routed_wires 0.4 0.2
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement

save_stage ide_tx 4_route

# Extraction refuses a layout with shorts, so the routed figures then rest
# on the global route's estimate and the shorts stand in the DRC report.
if {[catch {extract_parasitics -ext_model_file $extraction_rules} message]} {
  puts "extraction: $message"
  estimate_parasitics -global_routing
}
report_stage ide_tx 4_route
