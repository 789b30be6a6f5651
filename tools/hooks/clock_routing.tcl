# clock trunks routed first, within a bound on their length
# On the engine's routed layout of 9d73413, 11 of the tree's nets above the
# leaves ran 2.0 to 4.6 times their pins' half perimeter (1,391 um of wire
# for 301 um on the net ahead of the latest bank read registers), round the
# crowded mouths of the bank channels on Metal5, and the latest register's
# clock came 0.65 ns later than the tree builder's estimate (2.43 against
# 1.78 ns at the slow corner). The router's set_net_routing -max_length has
# such nets routed first and give way last. Each net above the leaves gets
# a bound of factor times its pins' half perimeter plus margin microns; the
# other trunk nets of that layout ran within 1.5 times. A net above the
# leaves is one whose loads are all buffers.
proc route_clock_trunks_first {factor margin} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set trunk 1
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      } elseif {![string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
        # a register's, clock gate's or macro's clock pin: a leaf net
        set trunk 0
      }
      lassign [$pin getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bpin [$net getBTerms] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {!$trunk || [llength $xs] < 2} continue
    set dbu [$block getDbUnitsPerMicron]
    set hpwl [expr {(double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / $dbu}]
    set_net_routing -max_length [expr {$factor * $hpwl + $margin}] [get_nets [$net getName]]
    lappend nets [$net getName]
  }
  puts "clock trunks routed first: [llength $nets] nets, each within $factor times its half perimeter plus $margin um"
}
