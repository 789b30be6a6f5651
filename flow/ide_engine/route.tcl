set level ide_engine
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist}
set blocks {}
source flow/lib/setup.tcl
source flow/lib/stage.tcl

load_stage ide_engine 3_cts
set ::clock_tree_built 1
read_sdc flow/ide_engine/constraints/func_on.sdc
set_propagated_clock [all_clocks]
source flow/lib/rc.tcl

# repair effort
# The repairs before routing run at the router's high effort, with speed
# priced over area: see the hook's notes.
source $::env(REPAIR_EFFORT)
repair_effort

# the slow corner on the maximum RC
# Sign-off reads the slow corner with the extraction's capacitance times
# 1.12. The repairs on routed wires and this stage's figures read the routed
# layout so too: on the layout of 59d9a05 the flow's last setup figure was
# -0.24 ns and sign-off's -1.01 ns. The fast corner is read on the same
# copy, where sign-off takes the minimum RC, so hold keeps its margin.
file mkdir build/layout/rules
exec python3 flow/lib/max_rc.py $extraction_rules 1.12 build/layout/rules/max_rc.rules
set extraction_rules build/layout/rules/max_rc.rules

# clock trunks first
# The tree's nets above the leaves are routed first, each within 1.6 times
# its pins' half perimeter and 50 um: see the hook's notes.
source $::env(CLOCK_ROUTING)
route_clock_trunks_first 1.6 50

# clock trunks on Metal4 and Metal5, at twice the width and spacing
# On the routed engine of 3b06cbf the tx_clk path to the latest register
# (u_ghash.y_value[106]) ran through eight tree buffers whose nets above the
# leaves ran 830 to 1,850 um with 26 to 41 vias over Metal2 to Metal5, and
# sign-off counts each cut at the technology LEF's 20 ohms: 0.47 ns of that
# path's 2.35 ns was wire, and the slew that those wires left at the next
# buffer's input (0.29 to 0.33 ns) slowed the buffers behind them. The nets
# above the leaves (all of whose loads are buffers) now keep to Metal4 and
# Metal5, where a turn takes one cut, at twice the width (half the
# resistance per micron) and twice the spacing (less coupling). The leaf nets
# to the registers keep the default rule and layers.
create_ndr -name clock_trunk -width {Metal1:Metal3 *1 Metal4:Metal5 *2} -spacing {Metal1:Metal3 *1 Metal4:Metal5 *2}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set trunk 1
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal] && ![string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
      set trunk 0
    }
  }
  if {!$trunk} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk_nets
}
if {$trunk_nets == 0} {
  error "no clock net above the leaves for the trunk rule"
}
puts "clock trunk rule: $trunk_nets nets"
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# global route
# Metal2 is crowded by the cells' pins, so it keeps the most room back.
# Metal3 and Metal5 are the only layers that leave a channel between banks
# through its mouths, where about 1,800 nets meet about 1,500 tracks at the
# global router's estimate, so Metal3 keeps as little back as Metal5, and the
# detailed router is left to settle what the estimate counts as overflow.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file build/layout/ide_engine/reports/4_route.congestion.rpt
estimate_parasitics -global_routing
repair_design -cap_margin 10 -slew_margin 10 -max_wire_length $max_wire_length
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas sg13g2_antennanp

# detailed route
routing_effort
detailed_route -output_drc build/layout/ide_engine/reports/4_route.drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_end_iter 30

# repair on extracted wires
# Long operand nets load their drivers more than the global route's
# estimate, so slew, setup and hold are repaired once more on the routed
# wires. The setup margin stands for sign-off's maximum RC at the slow corner.
source $::env(ROUTED_REPAIR)
repair_on_routed_wires 0.4 0.1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement

save_stage ide_engine 4_route

# Extraction refuses a layout with shorts, so the routed figures then rest
# on the global route's estimate and the shorts stand in the DRC report.
if {[catch {extract_parasitics -ext_model_file $extraction_rules} message]} {
  puts "extraction: $message"
  estimate_parasitics -global_routing
}
report_stage ide_engine 4_route
