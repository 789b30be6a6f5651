set level ide_engine
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist}
set blocks {}
source flow/lib/setup.tcl
source flow/lib/stage.tcl

load_stage ide_engine 4_route
set ::clock_tree_built 1
read_sdc flow/ide_engine/constraints/func_on.sdc
set_propagated_clock [all_clocks]
source flow/lib/rc.tcl

# the slow corner on the maximum RC
# Sign-off reads the slow corner with the extraction's capacitance times
# 1.12. The repairs on routed wires and this stage's figures read the routed
# layout so too: on the layout of 59d9a05 the flow's last setup figure was
# -0.24 ns and sign-off's -1.01 ns. The fast corner is read on the same
# copy, where sign-off takes the minimum RC, so hold keeps its margin.
file mkdir build/layout/rules
exec python3 flow/lib/max_rc.py $extraction_rules 1.12 build/layout/rules/max_rc.rules
set extraction_rules build/layout/rules/max_rc.rules
remove_fillers

# closing repair
# Sign-off reads the slow corner with 12% more wire capacitance than this
# extraction. On the long GHASH operand nets its setup came out 0.6 ns worse
# than the route's own figure, and one tie net's slew 22% over the limit
# (whole run on e7052dc), so setup keeps 0.7 ns in hand and slew and
# capacitance 25%.
# Long nets: one of six loads on over 1 mm of wire (0.96 pF) passed the
# flow's slew limit and reached 2.8 ns at sign-off, which reads long wires
# slower than this extraction. The closing repair holds every net to 0.5 pF.
set_max_capacitance 0.5 [current_design]
source $::env(ROUTED_REPAIR)
close_on_routed_wires 0.7 0.1 25
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement

save_stage ide_engine 4_eco
drt::check_drc -output_file build/layout/ide_engine/reports/4_eco.drc.rpt

if {[catch {extract_parasitics -ext_model_file $extraction_rules} message]} {
  puts "extraction: $message"
  estimate_parasitics -global_routing
}
report_stage ide_engine 4_eco
