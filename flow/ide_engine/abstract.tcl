# views of the engine for the top, one corner a session
set level ide_engine
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist}
set blocks {}
set stage $::env(STAGE)
# Before its tree the engine's clock pin has the delay of one unbuffered net
# to every register, and the top would balance its own tree to that.
if {$stage in {1_floorplan 2_place}} {
  error "the engine's views need its clock tree: give a stage from 3_cts on"
}
set corners [list $::env(CORNER)]
source flow/lib/setup.tcl
source flow/lib/stage.tcl

load_stage ide_engine $stage
# The views leave out the SDC's port drivers, or the top would count the
# driver of the clock port into every arc.
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc flow/ide_engine/constraints/func_on.sdc
set_propagated_clock [all_clocks]
source flow/lib/rc.tcl
source $::env(EXTRACTION)
if {$stage in {4_route 4_eco 5_final}} {
  extract_for_timing $extraction_rules
} else {
  estimate_parasitics -placement
}

file mkdir build/layout/ide_engine/abstract
write_timing_model -corner $::env(CORNER) -library_name ide_engine_$::env(CORNER) build/layout/ide_engine/abstract/ide_engine_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers build/layout/ide_engine/abstract/ide_engine.lef
}
