# openroad -exit flow/check/floorplan.tcl with LEVEL set, and DAMAGE to try a bad input
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set level $::env(LEVEL)
set macros [dict get {
  ide_engine {RM_IHPSG13_1P_64x64_c2_bm_bist}
  ide_tx {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
} $level]
read_lef $views/sg13g2_tech.lef
read_lef $views/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $views/$macro.lef
}
if {$level eq "ide_tx"} {
  read_lef build/layout/ide_engine/abstract/ide_engine.lef
}
read_def build/layout/$level/2_place.def
source flow/lib/scan.tcl
if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
proc fail {text} {
  incr ::failures
  puts "fail: $text"
}
proc um {value} {
  expr {$value / double($::dbu)}
}

# utilization
# Cells and macros over the core, after scan and placement repair; the
# outline was sized for 62% before both. At the top the engine and the gap
# round it are left out, so the figure is the band's own.
set used 0
set core_area [expr {double([$core dx]) * [$core dy]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]]} continue
  if {[$master getName] eq "ide_engine"} {
    set core_area [expr {$core_area - double([$master getWidth]) * [$master getHeight]}]
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set core_area [expr {$core_area - double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization < 55.0 || $utilization > 78.0} {
  fail [format "utilization %.1f%% outside 55%% to 78%%" $utilization]
}

# keep-outs: no cell on a macro or a placement blockage
set keepouts {}
foreach blockage [$block getBlockages] {
  lappend keepouts [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [$inst getBBox]
  }
}
if {$level eq "ide_engine" && [llength [$block getBlockages]] != 81} {
  fail "the engine has [llength [$block getBlockages]] blockages, not 6 between banks, 15 at their pins and 60 at their corners"
}
if {$level eq "ide_tx" && [llength [$block getBlockages]] != 4} {
  fail "the top has [llength [$block getBlockages]] blockages round the engine, not 4"
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
      incr intruders
      break
    }
  }
}
if {$intruders} {
  fail "$intruders cells stand on a macro or a keep-out"
}

# pin sides
proc side {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set supply_taps {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$box yMax] >= [$die yMax]} { dict set supply_taps $name,north [$box xMin] $layer }
        if {[$box yMin] <= [$die yMin]} { dict set supply_taps $name,south [$box xMin] $layer }
      }
    }
    continue
  }
  if {$level eq "ide_engine"} {
    set wanted north
  } elseif {[string match tl_* $name]} {
    set wanted west
  } elseif {[string match ll_* $name]} {
    set wanted east
  } else {
    set wanted north
  }
  set found [side $bterm]
  if {$found ne $wanted} {
    fail "pin $name on the $found edge, not $wanted"
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni {Metal2 Metal3}} {
    fail "pin $name on $layer"
  }
}
if {$level eq "ide_tx"} {
  foreach net {VDD VDD_SW VSS} {
    foreach edge {north south} {
      set taps [expr {[dict exists $supply_taps $net,$edge] ? [dict size [dict get $supply_taps $net,$edge]] : 0}]
      if {$taps != 5} {
        fail "$net has $taps taps on the $edge edge, not 5"
      } elseif {[lsort -unique [dict values [dict get $supply_taps $net,$edge]]] ne "TopMetal1"} {
        fail "$net taps on the $edge edge are not all on TopMetal1"
      }
    }
  }
}

# macro orientation
# Round unit u reads the banks of rounds u+1, u+5, u+9 and u+13, and bank 0
# feeds the ring's entry ahead of unit 0. The west column holds bank 0 and
# units 0 and 3, the east column units 1 and 2, each listed from south to
# north. Each two banks that follow each other in a column face across a
# channel, the lower mirrored (MX) and the upper upright (R0). The queues
# stand against the north edge in the east half, pins south.
set ring_units 4
proc unit_banks {unit} {
  set found {}
  for {set round [expr {$unit + 1}]} {$round <= 14} {incr round $::ring_units} {
    lappend found $round
  }
  return $found
}
set banks {}
foreach inst [$block getInsts] {
  if {[regexp {\[([0-9]+)\\?\]} [$inst getName] -> index] && [[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    dict set banks $index $inst
  }
}
if {$level eq "ide_engine"} {
  if {[dict size $banks] != 15} {
    fail "the engine has [dict size $banks] banks, not 15"
  }
  set columns [list west [concat 0 [unit_banks 0] [lreverse [unit_banks 3]]] east [concat [unit_banks 1] [unit_banks 2]]]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  dict for {column order} $columns {
    set previous ""
    foreach {lower upper} $order {
      set lower_box [[dict get $banks $lower] getBBox]
      if {[[dict get $banks $lower] getOrient] ne "MX"} {
        fail "bank $lower is [[dict get $banks $lower] getOrient], not MX"
      }
      if {($column eq "west") != ([$lower_box xMax] < $middle)} {
        fail "bank $lower is not in the $column column"
      }
      if {$previous ne "" && ([$previous xMin] != [$lower_box xMin] || [$lower_box yMin] <= [$previous yMax])} {
        fail "bank $lower does not stand above the banks before it in the $column column"
      }
      set previous $lower_box
      if {$upper eq ""} continue
      set upper_box [[dict get $banks $upper] getBBox]
      if {[[dict get $banks $upper] getOrient] ne "R0"} {
        fail "bank $upper is [[dict get $banks $upper] getOrient], not R0"
      }
      if {[$upper_box xMin] != [$lower_box xMin] || [$upper_box yMin] <= [$lower_box yMax]} {
        fail "bank $upper does not face bank $lower across a channel"
      }
      set previous $upper_box
    }
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {[string match RM_IHPSG13_1P_*x64_c2_bm_bist $master] && $level eq "ide_tx"} {
    if {$orient ne "R0"} {
      fail "queue $name is $orient, not R0"
    }
    if {[$box yMax] != [$core yMax] || ([$box xMin] + [$box xMax]) / 2 < [$die xMax] / 2} {
      fail "queue $name is not against the north edge in the east half"
    }
  }
}

# routing layers
# Signals stay on Metal2 to Metal5, and nothing is drawn on TopMetal2.
foreach script [glob flow/lib/*.tcl flow/$level/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] "\n"] {
    if {![string match "#*" [string trim $line]] && [string match *TopMetal2* $line]} {
      fail "$script draws on TopMetal2"
    }
  }
  close $file
}
set file [open flow/lib/tracks.tcl]
set tracks [read $file]
close $file
if {![regexp {set_routing_layers -signal Metal2-Metal5} $tracks]} {
  fail "the flow does not hold signals to Metal2 to Metal5"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        fail "supply net [$net getName] has a wire on TopMetal2"
        break
      }
    }
  }
}

# scan chains
# Each chain runs from its scan_in port through SCD and Q, and the buffers,
# delay cells and inverters that repair puts between them, to its scan_out
# port, on one clock, and ends on no synchronizer's first stage.
proc through_buffers {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
        lappend nets [[$inst findITerm X] getNet]
      }
      if {[$iterm isInputSignal] && [string match sg13g2_inv_* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
set chains [dict get {ide_engine {0 tx_clk 1 tx_clk 2 tx_clk 3 tx_clk} ide_tx {0 reg_clk 1 tx_clk 2 tx_clk}} $level]
set visited 0
dict for {chain clock} $chains {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set last ""
  while {1} {
    set next ""
    foreach branch [through_buffers $net] {
      foreach iterm [$branch getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq ""} break
    if {[clock_root [$next findITerm CLK]] ne $clock} {
      fail "chain $chain reaches [$next getName], which is not on $clock"
      break
    }
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
    if {$length > 100000} break
  }
  set out [$block findBTerm scan_out\[$chain\]]
  if {$net eq "NULL" || [$out getNet] ni [through_buffers $net]} {
    fail "chain $chain does not end on scan_out\[$chain\]"
  }
  if {$last ne "" && [string match *_sync.stage* [$last getName]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts "chain $chain on $clock: $length flops"
  incr visited $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
if {$visited != $scan_flops} {
  fail "the chains hold $visited of $scan_flops scan flops"
}

if {$failures} {
  puts "FLOORPLAN FAIL $level: $failures"
  exit 1
}
puts "FLOORPLAN PASS $level"
