set level ide_engine
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist}
set blocks {}
source flow/lib/setup.tcl
source flow/lib/stage.tcl

load_stage ide_engine 4_eco
set ::clock_tree_built 1
read_sdc flow/ide_engine/constraints/func_on.sdc
set_propagated_clock [all_clocks]
source flow/lib/rc.tcl

# scan enable tree on routed wires
# The constraints hold scan_en at 0 in func_on, so the repairs leave its
# tree's nets alone. On the layout of a461988 one of them ran 4,373 um round
# the western banks (tree_scan_en_0_net), and sign-off read 3.79 ns of slew
# at two of its loads against 2.507 ns at the slow corner; the repair of
# nets of ports under case analysis alone left them at 3.55 ns. Those loads
# get a buffer of their own, the nets of such ports are repaired on the
# routed wires, read on the maximum RC, and the changes are routed again.
remove_fillers
file mkdir build/layout/rules
exec python3 flow/lib/max_rc.py $extraction_rules 1.12 build/layout/rules/max_rc.rules
source $::env(EXTRACTION)
extract_for_timing build/layout/rules/max_rc.rules
source $::env(CASE_PORT_REPAIR)
# The two southern loads of that net, below and at the east end of bank 1,
# take a buffer of their own at the banks' east end, where the net's wire
# comes round to them.
buffer_far_loads tree_scan_en_0_net {tree_scan_en_0_0/A tree_scan_en_0_1/A} 946 340 scan_en_south
repair_case_port_nets 10
detailed_placement
global_route -start_incremental
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_end_iter 30

# hold as sign-off reads it
# Sign-off reads hold at the fast corner on the extraction's minimum RC
# (capacitance times 0.88) and with the LEF's via resistance, where the
# repairs of the route and ECO stages read both corners on the maximum RC
# with the kit's flow values. The branches of the routed clock tree differ
# most in their vias and long wires, which the fast corner's cells do not
# hide. Hold, slew and capacitance are repaired once more on routed wires
# read so, to a hold margin of 0.05 ns; setup keeps 0.3 ns on that reading.
source flow/lib/lef_vias.tcl
set flow_vias [lef_via_resistance]
file mkdir build/layout/rules
exec python3 flow/lib/max_rc.py $extraction_rules 0.88 build/layout/rules/min_rc.rules
set nominal_rules $extraction_rules
set extraction_rules build/layout/rules/min_rc.rules
remove_fillers
source $::env(ROUTED_REPAIR)
repair_on_routed_wires 0.3 0.05
set extraction_rules $nominal_rules
set_via_resistance $flow_vias

# antennas after the closing repair
# The closing repair reroutes nets in each of its rounds and checks antennas
# without repairing them. On the layout of 68969e1 it left five scan_en tree
# nets over the Metal3 ratio (201.7 to 222.4 against 200), which sign-off's
# antenna check failed. They are repaired here on the routed wires, with a
# margin of 10%, and the nets that changed are routed again.
remove_fillers
global_route -start_incremental
set diodes [repair_antennas sg13g2_antennanp -ratio_margin 10]
global_route -end_incremental
puts "antennas after the closing repair: [llength $diodes] diodes"
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_end_iter 30
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement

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
report_stage ide_engine 5_final

# checks of the routed layout
check_placement
check_antennas
drt::check_drc -output_file build/layout/ide_engine/reports/5_final.drc.rpt

# netlist and layout for sign-off
write_verilog build/layout/ide_engine/5_final.v
save_stage ide_engine 5_final
