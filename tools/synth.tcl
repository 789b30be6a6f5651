# gatesyn tools/synth.tcl LEVEL OUT_DIR [counts] -- RTL files
set level [lindex $argv 0]
set out [lindex $argv 1]
set counting [expr {[lindex $argv 2] eq "counts"}]
set files [lrange $argv [expr {[lsearch -exact $argv --] + 1}] end]
file mkdir $out

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros [dict get {
  ide_engine {RM_IHPSG13_1P_64x64_c2_bm_bist}
  ide_tx {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
} $level]

# libraries, slow corner first
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
set views $env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef -tech $views/sg13g2_tech.lef
read_lef $views/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $views/$macro.lef
}

# cells left to later steps
# Scan flops come in by the layout's swap, clock gates only where the RTL
# places them, and delay cells only from hold repair.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dl*}
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 6}]

# design
if {$level eq "ide_tx"} {
  read_rtl -top ide_tx -blackbox ide_engine {*}$files
} else {
  read_rtl -top $level {*}$files
}
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers
if {$counting} {
  set_keep_hierarchy -all -min_size 200
}

# constraints and kept cells
read_sdc -read_dir /opt/signoff flow/$level/constraints/func_on.sdc
set kept [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_slgcp_1 || ref_name =~ sg13g2_and2_1" *]
if {[llength $kept]} {
  set_dont_touch $kept
}

# Effort stays at medium. At high effort the engine's estimate came 0.24 ns
# nearer the clock and its placement met setup with 0.40 ns to spare, but
# its global route crowded 7,577 gcells against 2,888 to 3,868 for medium's
# netlist, and detailed routing ran 68 minutes and left 31 violations, where
# medium's closed in 23. A goal of speed and the maximum effort placed worse.
if {$counting} {
  synthesize -effort medium
} else {
  synthesize -effort medium -stages $out/stages
}
report_results > $out/results.txt
report_memories > $out/memories.txt
if {$counting} {
  report_cell_usage > $out/cells_by_module.txt
  write_netlist -flat -paths $out/counted.v
} else {
  report_cell_usage -flat > $out/cells.txt
  report_checks -path_count 10 > $out/paths.txt
  write_netlist $out/synth.v
}
