# hand-off views of a level's final layout, one view a session
# LEVEL, VIEW (lef, lib or sdc), OUT, and for lib CORNER, SDC and SPEF, for
# sdc MODE
set level $::env(LEVEL)
set view $::env(VIEW)
set out $::env(OUT)
if {$level eq "ide_tx"} {
  set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
  set blocks {ide_engine}
} else {
  set macros {RM_IHPSG13_1P_64x64_c2_bm_bist}
  set blocks {}
}
# A session with several corners gives every view the slow corner's clock
# to output, so a timing view loads its own corner alone.
set corners [expr {$view eq "lib" ? [list $::env(CORNER)] : {slow}}]
source flow/lib/setup.tcl
source flow/lib/stage.tcl

load_stage $level 5_final
set ::clock_tree_built 1
source flow/lib/rc.tcl
file mkdir $out

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
  }
  lib {
    # sign-off's parasitics of this corner, and an SDC without port drivers,
    # or the clock port's driver would count into every arc
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
    write_timing_model -corner $::env(CORNER) -library_name ${level}_$::env(CORNER) $out/${level}_$::env(CORNER).lib
  }
  sdc {
    # the mode's constraints as sign-off reads them, with the port budgets
    # resolved against this layout's clock tree
    read_sdc flow/$level/constraints/$::env(MODE).sdc
    set_propagated_clock [all_clocks]
    write_sdc $out/${level}_$::env(MODE).sdc
  }
  default {
    error "VIEW is lef, lib or sdc"
  }
}
