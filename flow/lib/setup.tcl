# libraries and corners
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
if {![info exists corners]} {
  set corners {slow fast}
}
set libraries {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $libraries $corner] cells_corner macro_corner
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells_corner.lib
  foreach macro $macros {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
  }
  foreach block $blocks {
    read_liberty -corner $corner build/layout/$block/abstract/${block}_$corner.lib
  }
}

# physical views
# The kit's flow carries the LEF views that the sign-off reads, with via
# rules for every pair of layers of the grid.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $platform/lef/$macro.lef
}
foreach block $blocks {
  read_lef -library build/layout/$block/abstract/$block.lef
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]
