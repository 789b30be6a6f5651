set level ide_tx
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set blocks {ide_engine}
source flow/lib/setup.tcl
source flow/lib/stage.tcl

load_stage ide_tx 4_route
set ::clock_tree_built 1
read_sdc flow/ide_tx/constraints/func_on.sdc
set_propagated_clock [all_clocks]
source flow/lib/rc.tcl

# figures on extracted wires
# Extraction refuses a layout with shorts; the figures then rest on the
# placement's estimate and the shorts stand in the DRC report. Sign-off's
# own extraction is the one that counts: this session reads hold at the
# macros' data pins about 0.5 ns lower than it does.
source $::env(EXTRACTION)
if {[catch {extract_for_timing $extraction_rules} message]} {
  puts "extraction: $message"
  estimate_parasitics -placement
}
report_stage ide_tx 5_final

# checks of the routed layout
check_placement
check_antennas
drt::check_drc -output_file build/layout/ide_tx/reports/5_final.drc.rpt

# netlist and layout for sign-off
write_verilog build/layout/ide_tx/5_final.v
save_stage ide_tx 5_final
