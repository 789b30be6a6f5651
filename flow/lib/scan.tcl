# scan flops of the kit, by the plain flop they replace
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Each plain flop is replaced by its scan twin in the same place, under the
# same name, with its scan enable on the scan_en port. Flops of synchronizers
# stay plain, so that no chain starts or ends on one.
proc scan_swap {keep_plain} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twin $master]} continue
    set name [$inst getName]
    if {[string match $keep_plain $name]} continue
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twin $master]] $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
}

# clock port that reaches a pin, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
}

# Flops of one clock port are ordered in a snake by rows, cut into as many
# pieces as the domain has chains, and each piece is joined from its scan_in
# port through SCD and Q to its scan_out port.
proc scan_stitch {clock chains} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set flops {}
  foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL"} continue
    if {[clock_root [$inst findITerm CLK]] ne $clock} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_height}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  set length [expr {($count + [llength $chains] - 1) / [llength $chains]}]
  set first 0
  foreach chain $chains {
    set piece [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length
    set previous [port_net scan_in\[$chain\]]
    foreach entry $piece {
      set inst [lindex $entry 2]
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        $q connect $previous
      }
    }
    scan_output scan_out\[$chain\] $previous
    puts "scan: chain $chain on $clock, [llength $piece] flops"
  }
}

# The RTL drives scan outputs from a tie, through buffers after synthesis.
# Once the port takes the chain's last Q, the old driver cells go with their
# nets, since a net left under the port's name is a second driver in the
# written netlist.
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] != 0} return
  set driver ""
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} return
    set driver [$pin getInst]
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set master [[$driver getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_tie* $master]} return
  set inputs {}
  foreach pin [$driver getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend inputs [$pin getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_drivers $input
  }
}

proc scan_output {name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    remove_dead_drivers $old
  }
  $port connect $net
}
