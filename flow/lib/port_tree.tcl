# buffer trees for a port's high-fanout net
#
# A reset or scan enable that reaches thousands of pins across the die was
# buffered by the repair steps as a chain along the net's Steiner tree, one
# slew buffer after the other: 35 buffers and 4.9 ns from the engine's reset
# port to its farthest register. This builds a tree by halving the sinks by
# place, two halvings a level, with one buffer at the middle of each group,
# so that the way from the port to any pin is about as long as the straight
# way. A group is a leaf once it has few enough pins and spans little
# enough: leaves cut by count alone spread the reset's sparse pins over up to
# 3 mm of wire (669 fF on one leaf), which sign-off read 1 ns slower than the
# flow did. The tree's cells and nets are kept from later repairs.

# capacitance of routed wire per micron of the straight way, used only to
# pick each buffer's size
set tree_wire_cap 0.0004
# longest side of a leaf's pins, in microns
set tree_leaf_span 150
set tree_cells {sg13g2_buf_2 0.04 sg13g2_buf_4 0.10 sg13g2_buf_8 0.25 sg13g2_buf_16 100}
# input capacitance of the tree's cells and of a register's pin, in pF (slow
# corner Liberty, rounded up)
set tree_input_cap {sg13g2_buf_2 0.0025 sg13g2_buf_4 0.0035 sg13g2_buf_8 0.0081 sg13g2_buf_16 0.016}
set tree_sink_cap 0.005

proc tree_cell_for {load} {
  foreach {cell limit} $::tree_cells {
    if {$load < $limit} {
      return $cell
    }
  }
}

# place of a pin, in database units
proc tree_pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# halve a list of {iterm x y pin_cap} along its longer side
proc tree_halve {sinks} {
  set xs [lmap s $sinks {lindex $s 1}]
  set ys [lmap s $sinks {lindex $s 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# One buffer drives the given sinks from their middle; returns the buffer's
# input as a sink of the level above.
proc tree_buffer {name sinks} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set n [llength $sinks]
  set x [expr {round([tcl::mathop::+ {*}[lmap s $sinks {lindex $s 1}]] / double($n))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap s $sinks {lindex $s 2}]] / double($n))}]
  set load 0.0
  foreach s $sinks {
    lassign $s iterm sx sy cap
    set load [expr {$load + $cap + $::tree_wire_cap * (abs($sx - $x) + abs($sy - $y)) / double($dbu)}]
  }
  set cell [tree_cell_for $load]
  set master [$db findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType SIGNAL
  foreach s $sinks {
    set iterm [lindex $s 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm X] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::tree_insts $name
  lappend ::tree_nets ${name}_net
  set input [$inst findITerm A]
  list $input $x $y [dict get $::tree_input_cap $cell]
}

# a group that one leaf buffer drives
proc tree_is_leaf {sinks leaf_size} {
  if {[llength $sinks] > $leaf_size} {
    return 0
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs [lmap s $sinks {lindex $s 1}]
  set ys [lmap s $sinks {lindex $s 2}]
  set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  expr {$span <= $::tree_leaf_span * $dbu}
}

# the tree below one group of sinks
proc tree_level {prefix sinks leaf_size} {
  if {[tree_is_leaf $sinks $leaf_size]} {
    return [tree_buffer ${prefix} $sinks]
  }
  set groups {}
  foreach half [tree_halve $sinks] {
    if {[tree_is_leaf $half $leaf_size]} {
      lappend groups $half
    } else {
      lappend groups {*}[tree_halve $half]
    }
  }
  set children {}
  set index 0
  foreach group $groups {
    lappend children [tree_level ${prefix}_$index $group $leaf_size]
    incr index
  }
  tree_buffer $prefix $children
}

# loads of a net behind any buffers and pairs of inverters that earlier
# steps put on it; these cells are listed in ::tree_old. A load behind an odd
# number of inverters would need the other polarity, and stops the build.
proc tree_sinks_behind {net inverted} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    if {[string match sg13g2_buf_* $master]} {
      set output [$inst findITerm X]
      set flip 0
    } elseif {[string match sg13g2_inv_* $master]} {
      set output [$inst findITerm Y]
      set flip 1
    }
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend ::tree_old $inst
      lappend sinks {*}[tree_sinks_behind [$output getNet] [expr {$inverted ^ $flip}]]
    } elseif {$inverted} {
      error "tree: [$inst getName]/[[$iterm getMTerm] getName] is behind an odd number of inverters"
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Builds the tree on the net that a port drives, in place of the buffers that
# earlier steps put on it, and keeps it from repairs.
proc build_port_tree {port leaf_size} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set ::tree_old {}
  set pins [tree_sinks_behind $net 0]
  foreach inst $::tree_old {
    foreach iterm [$inst getITerms] {
      set old [$iterm getNet]
      $iterm disconnect
      if {$old ne "NULL" && $old ne $net && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    odb::dbInst_destroy $inst
  }
  set sinks {}
  foreach iterm $pins {
    set old [$iterm getNet]
    if {$old ne "NULL" && $old ne $net} {
      $iterm disconnect
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    lassign [tree_pin_xy $iterm] x y
    lappend sinks [list $iterm $x $y $::tree_sink_cap]
  }
  set ::tree_insts {}
  set ::tree_nets {}
  set root [tree_level tree_${port} $sinks $leaf_size]
  [lindex $root 0] connect $net
  set_dont_touch [get_cells $::tree_insts]
  set_dont_touch [get_nets $::tree_nets]
  puts "tree on $port: [llength $sinks] pins, [llength $::tree_old] buffers taken out, [llength $::tree_insts] buffers in [llength $::tree_nets] nets"
}
