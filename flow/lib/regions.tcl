# units by cone, and placement regions for them
#
# Synthesis flattens the engine, so only registers keep their unit's name.
# Each gate is given to the unit of the nearest register whose input cone
# holds it (a search backwards from all registers at once, one gate level a
# step), which is how far the logic of a unit reaches.

# A register's unit is its module's instance name; the round ring's stages
# and round keys are told apart by unit. Unit u holds stage u and the round
# keys of the rounds it performs (u+1, u+5, u+9 and u+13), which come from
# the banks that face its channels. Round key 0 is added at the ring's entry,
# ahead of unit 0, so it goes with unit 0.
set ring_units 4
proc unit_of_name {name} {
  if {[regexp {^u_ring\.stage_[a-z]+\\\[([0-9]+)\\\]} $name -> unit]} {
    return ring$unit
  }
  if {[regexp {^u_ring\.round_key\\\[([0-9]+)\\\]} $name -> key]} {
    return ring[expr {$key == 0 ? 0 : ($key - 1) % $::ring_units}]
  }
  if {[regexp {^(u_[a-z_]+|gh_tag|ks_[a-z_]+|eng_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  return ""
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 1
  }
  expr {[$master findMTerm CLK] ne "NULL"}
}

# driver instance of a net, or "" for a port, a supply or a wide net
proc cone_driver {net} {
  if {$net eq "NULL" || [$net isSpecial]} {
    return ""
  }
  if {[llength [$net getITerms]] > 64} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# dict from instance name to unit, for registers and the gates of their cones
proc label_units {} {
  set block [ord::get_db_block]
  set unit_of [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    if {![is_sequential $inst]} continue
    set unit [unit_of_name [$inst getName]]
    if {$unit eq ""} continue
    dict set unit_of [$inst getName] $unit
    set d [$inst findITerm D]
    if {$d ne "NULL"} {
      lappend frontier [list $d $unit]
    }
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
      lassign $item iterm unit
      set driver [cone_driver [$iterm getNet]]
      if {$driver eq "" || [is_sequential $driver]} continue
      set name [$driver getName]
      if {[dict exists $unit_of $name]} continue
      dict set unit_of $name $unit
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend next [list $input $unit]
        }
      }
    }
    set frontier $next
  }
  return $unit_of
}

# cell area of the given units, in um2, macros left out
proc units_area {unit_of units} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  dict for {inst_name unit} $unit_of {
    if {$unit ni $units} continue
    set master [[$block findInst $inst_name] getMaster]
    if {[$master getType] eq "BLOCK"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# A region in microns, of one box or more, that holds the cells of the given
# units; other cells may stand in it too.
proc unit_region {name unit_of units boxes} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  set box_area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set count 0
  dict for {inst_name unit} $unit_of {
    if {$unit ni $units} continue
    set inst [$block findInst $inst_name]
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    $region addInst $inst
    incr count
  }
  set area [units_area $unit_of $units]
  puts [format "region %s: %d cells of %s, %.0f um2 in %d boxes of %.0f um2 (%.0f%%)" $name $count $units $area [llength $boxes] $box_area [expr {100.0 * $area / $box_area}]]
  return $region
}

# The region goes once the first placement has set the units' places; the
# cells keep them, and repair and legalization are free of it.
proc drop_region {name} {
  set block [ord::get_db_block]
  set region [$block findRegion $name]
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}
