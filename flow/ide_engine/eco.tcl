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

# earlier clocks at the starts of the misses
# After the closing repair alone the routed misses (-0.092 ns, 91 ends)
# started at a few registers, 57 of them at ks_sub_q[3]. Each register that
# starts a miss, and whose own input has over 1 ns of slack, takes its clock
# from the net ahead of its leaf buffer, about 0.2 ns earlier, where that net
# stays within the kit's fanout limit of 8.
source $::env(EXTRACTION)
extract_for_timing $extraction_rules
set block [ord::get_db_block]
set moves {}
set used_nets {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
  set start [[get_property $path startpoint] instance]
  set inst [$block findInst [get_full_name $start]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [dict exists $moves [$inst getName]]} continue
  set input [get_pins -of_objects $start -filter "name == D"]
  if {[llength $input] != 1} continue
  set input_path [lindex [find_timing_paths -path_delay max -to $input] 0]
  if {$input_path eq "" || [get_property $input_path slack] < 1.0} continue
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  set leaf_buffer ""
  foreach pin [$leaf getITerms] {
    if {[$pin isOutputSignal]} {
      set leaf_buffer [$pin getInst]
    }
  }
  if {$leaf_buffer eq "" || [$leaf_buffer findITerm A] eq "NULL"} continue
  set upper [[$leaf_buffer findITerm A] getNet]
  if {$upper eq "NULL" || [$upper getName] in $used_nets || [llength [$upper getITerms]] > 8} continue
  lappend used_nets [$upper getName]
  dict set moves [$inst getName] [list $clock_pin $leaf $upper]
}
puts "earlier clocks: [dict size $moves] registers"
global_route -start_incremental
dict for {name move} $moves {
  lassign $move clock_pin leaf upper
  $clock_pin disconnect
  $clock_pin connect $upper
  foreach net [list $leaf $upper] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# port buffers again
# The placement's setup repair moved the loads of an input port onto the
# port's own net, round its port buffer, where the compare of the window
# start reads ks_iv directly (sign-off of 2b8264d's layout: electrical,
# ks_iv[74]). Each input port whose net reaches more than one cell, or one
# that is no buffer or delay cell (antenna diodes aside), gets a buffer of
# its own again; only the new buffers move in legalization.
set new_buffers {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {tx_clk eng_rst_n scan_en}} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set cells {}
  foreach pin [$net getITerms] {
    set master [[[$pin getInst] getMaster] getName]
    if {$master ne "sg13g2_antennanp"} {
      lappend cells $master
    }
  }
  if {[llength $cells] == 0} continue
  if {[llength $cells] == 1 && [regexp {^sg13g2_(buf|dlygate)} [lindex $cells 0]]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] -buffer_name port_buffer -net_name port_net]
  lappend new_buffers [get_full_name $buffer]
}
puts "port buffers again: [llength $new_buffers] ports"
if {[llength $new_buffers] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_buffers} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $new_buffers {
    set inst [$block findInst $name]
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_end_iter 30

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
# At R = 4 the routed setup misses (-0.419 ns on the maximum RC) each ran
# through two or three nets of 0.1 to 0.42 pF behind single-size gates and
# a bank's read register, 1.0 to 1.3 ns of slew apiece, which the Liberty
# limit lets pass. The closing repair holds every net to 1.0 ns of slew.
set_max_transition 1.0 [current_design]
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
