set level ide_tx
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set blocks {ide_engine}
source flow/lib/setup.tcl
source flow/lib/stage.tcl

load_stage ide_tx 2_place
read_sdc flow/ide_tx/constraints/func_on.sdc
source flow/lib/rc.tcl

# clock tree
# The kit's fanout limit of 8 holds on clock nets too, so leaves take eight
# sinks at most. Left unbounded, the top's leaves spread from 2.15 to
# 3.01 ns at the slow corner, over the insertion limit, so skew is held to
# 0.5 ns. At R = 7 three delay buffers on the top's branch of the root
# balanced it to the engine's longer tree; at R = 4, with one of them, the
# top's latest register took 2.94 ns against the engine's 2.61 ns (flat
# insertion on the flow's own extraction), so the branch has none.
source $::env(CLOCK_TREE)
bounded_clock_tree 0.5 -sink_clustering_size 8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 -apply_ndr none
set_propagated_clock [all_clocks]

# the engine's clock gate on the port's net
# The engine's latest register took 3.083 ns from the port, against the
# limit of 3.0 ns (own check on the whole run of e7fd47e), 0.57 ns of it in
# the top up to the engine's pin, and 0.12 ns of that in the root buffer,
# which the gate shared with the top's own branch. The gate, which stands
# beside the port, is fed from the port's net.
set gate_clock [get_pins engine_clock_gate.icg/CLK]
set root_net [get_nets -of_objects $gate_clock]
set port_net [get_nets -of_objects [get_ports tx_clk]]
if {[get_full_name $root_net] ne [get_full_name $port_net]} {
  disconnect_pin $root_net $gate_clock
  connect_pin $port_net $gate_clock
}

# the top's tree aims at the engine's mean, not its latest register
# The tree builder balances the top's registers to the engine view's longest
# clock path, through a chain of single-load buffers at its root (nine on the
# layout of 3f2c936). On that layout's whole runs the top's registers sat at a
# mean of 3.094 ns and the latest at 3.186 ns, over the 3.0 ns limit, while
# the engine's port registers, which the interface paths meet, sat at a mean
# of 2.604 ns (0.554 ns to the engine's pin and 2.05 ns inside; own insertion
# check and sign-off's clocks check). The chain is shortened by as many
# buffers as take out up to 0.45 ns at this stage's estimate; the repairs
# below then hold the engine's inputs to their hold margin.
set top_shift 0.45
estimate_parasitics -placement
set block [ord::get_db_block]
set root ""
foreach pin [[$block findNet tx_clk] getITerms] {
  if {[string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
    set root [$pin getInst]
  }
}
if {$root eq ""} {
  error "the top's tree has no root buffer on the tx_clk net"
}
set chain {}
set inst $root
while {1} {
  set loads {}
  foreach pin [[[$inst findITerm X] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] != 1} break
  set next [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$next getMaster] getName]]} break
  lappend chain $next
  set inst $next
}
# the chain's last buffer drives the tree's first branches and stays
set start [get_property [get_pins [$root getName]/X] arrival_max_rise]
set cut 0
for {set i 0} {$i < [llength $chain] - 1} {incr i} {
  set arrival [get_property [get_pins [[lindex $chain $i] getName]/X] arrival_max_rise]
  if {$arrival - $start > $top_shift} break
  set cut [expr {$i + 1}]
  set removed [expr {$arrival - $start}]
}
puts "top tree: root chain of [llength $chain] buffers, $cut taken out"
if {$cut > 0} {
  puts [format "top tree: %.3f ns taken out of the root chain" $removed]
  set root_net [[$root findITerm X] getNet]
  set keep_input [[lindex $chain $cut] findITerm A]
  $keep_input disconnect
  $keep_input connect $root_net
  foreach inst [lrange $chain 0 [expr {$cut - 1}]] {
    set out [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$out getITerms]] == 0} {
      odb::dbNet_destroy $out
    }
  }
}

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc flow/ide_tx/constraints/func_on.sdc
set_propagated_clock [all_clocks]

# hold margin into the engine
# Flat timing of both levels read hold into the engine's key inputs up to
# 0.26 ns worse at the fast corner than the engine's timing view does, so
# these repairs ask 0.3 ns more hold at the engine's clock pin. The
# constraints keep their own uncertainty.
set_clock_uncertainty -hold 0.35 [get_pins engine/tx_clk]

# repair
# Sign-off reads the slow corner with the extraction's maximum RC, about 11%
# over the nominal wires that the flow estimates, so setup keeps a margin.
estimate_parasitics -placement
repair_design -cap_margin 10 -slew_margin 10
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

save_stage ide_tx 3_cts
report_stage ide_tx 3_cts
report_clock_skew > build/layout/ide_tx/reports/3_cts.skew.txt
