# both levels linked flat, one corner, one mode
set corner $::env(CORNER)
set mode $::env(MODE)
set signoff_runs [expr {[info exists ::env(SIGNOFF_RUNS)] ? $::env(SIGNOFF_RUNS) : "build/signoff"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set corner_names {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corner_names $corner] corner_name macro_corner

proc give_up {message} {
  puts "$::check_name FAIL: $message"
  exit 1
}

# inputs
set inputs [list \
  $signoff_runs/ide_tx/layout/final.v \
  $signoff_runs/ide_engine/layout/final.v \
  $signoff_runs/ide_tx/parasitics/$corner_name.spef \
  $signoff_runs/ide_engine/parasitics/$corner_name.spef \
  flow/ide_tx/constraints/$mode.sdc]
foreach input $inputs {
  if {![file readable $input]} {
    give_up "missing $input"
  }
}

# libraries
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $platform/lef/$macro.lef
}

# netlists and parasitics
# the engine instance, by its cell in the top netlist
set netlist [open $signoff_runs/ide_tx/layout/final.v]
set engines [regexp -all -inline -line {^\s*ide_engine\s+(\S+)\s*\(} [read $netlist]]
close $netlist
if {[llength $engines] != 2} {
  give_up "expected one ide_engine instance in the top's netlist, found [expr {[llength $engines] / 2}]"
}
set engine [string trimleft [lindex $engines 1] \\]
read_verilog $signoff_runs/ide_engine/layout/final.v
read_verilog $signoff_runs/ide_tx/layout/final.v
link_design -hier ide_tx
read_spef $signoff_runs/ide_tx/parasitics/$corner_name.spef
read_spef -path $engine $signoff_runs/ide_engine/parasitics/$corner_name.spef

# constraints as sign-off reads them, after the clock tree
set ::clock_tree_built 1
read_sdc flow/ide_tx/constraints/$mode.sdc
set_propagated_clock [all_clocks]
