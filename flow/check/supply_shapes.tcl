# wires and vias of every supply net, in um, for the current-density check
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set out [open $::env(SHAPES) w]
puts $out "net\tkind\tlayer\tx_low\ty_low\tx_high\ty_high\tcuts"

proc cut_count {via} {
  set cuts 0
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      incr cuts
    }
  }
  return $cuts
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    puts $out [join [list $name pin [[$iterm getMTerm] getName] [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}] 0] \t]
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set corners [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set cut_layer ""
        foreach part [$via getBoxes] {
          if {[[$part getTechLayer] getType] eq "CUT"} {
            set cut_layer [[$part getTechLayer] getName]
          }
        }
        puts $out [join [list $name via $cut_layer {*}$corners [cut_count $via]] \t]
      } else {
        puts $out [join [list $name wire [[$box getTechLayer] getName] {*}$corners 0] \t]
      }
    }
  }
}
close $out
