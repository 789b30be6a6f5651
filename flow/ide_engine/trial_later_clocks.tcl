# trial outside the make flow: the closing repair's later clocks taken back
# It runs as a stage script does, from the project's root, on the engine's
# 4_eco.odb of the flow at 76f869b, whose closing repair moved the clocks of
# late registers through clkbuf_own* buffers, and on the maximum-RC rules of
# that ECO stage. The current flow's closing repair moves no clocks, so the
# trial finds nothing to take back on its layouts. It saves no database,
# writes its reports as stage try_after_repair and prints the figures of
# runs/layout_r4.rst (eleventh round).
set level ide_engine
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist}
set blocks {}
source flow/lib/setup.tcl
source flow/lib/stage.tcl

load_stage ide_engine 4_eco
set own {}
set ::clock_tree_built 1
read_sdc flow/ide_engine/constraints/func_on.sdc
set_propagated_clock [all_clocks]
source flow/lib/rc.tcl

# the closing repair's later clocks taken back
set extraction_rules build/layout/rules/max_rc.rules
source $::env(EXTRACTION)
set block [ord::get_db_block]
set removed 0
set touched {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_own* [$inst getName]]} continue
  lappend own $inst
}
# each buffer's loads go to its input net, so a chain of them folds into its leaf
foreach inst $own {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  set sinks {}
  foreach pin [$output_net getITerms] {
    if {[$pin isInputSignal]} { lappend sinks $pin }
  }
  odb::dbInst_destroy $inst
  foreach pin $sinks {
    $pin connect $input_net
  }
  if {[$output_net getWire] ne "NULL"} { odb::dbWire_destroy [$output_net getWire] }
  odb::dbNet_destroy $output_net
  if {[$input_net getWire] ne "NULL"} { odb::dbWire_destroy [$input_net getWire] }
  lappend touched [$input_net getName]
  incr removed
}
set fanout_over {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set loads 0
  foreach pin [$net getITerms] { if {[$pin isInputSignal]} { incr loads } }
  if {$loads > 8} { lappend fanout_over "$name:$loads" }
}
puts "later clocks taken back: $removed buffers, [llength [lsort -unique $touched]] nets, over fanout 8: [llength $fanout_over] $fanout_over"
global_route -start_incremental
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_end_iter 30
source $::env(ROUTED_REPAIR)
repair_on_routed_wires 0.4 0.1
extract_for_timing $extraction_rules
report_stage ide_engine try_after_repair
set rows {}
foreach pin [concat [all_registers -clock_pins -clock tx_clk] [get_pins -hier -filter "name == A_CLK" *]] {
  lappend rows [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
set rows [lsort -real -decreasing -index 0 $rows]
puts "try latest: [lrange $rows 0 3]"
puts "own buffers after repair: [llength [get_cells -quiet clkbuf_own*]]"

