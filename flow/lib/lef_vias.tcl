# vias as sign-off extracts them
# The kit's flow values (setRC.tcl) give each cut layer a tenth of the
# resistance that the technology LEF states, and sign-off's extraction takes
# the LEF's. Stages that must read the routed clock tree or hold as sign-off
# does set the LEF's values with lef_via_resistance, which returns the values
# that it replaced, and give those back with set_via_resistance.
proc lef_via_resistance {} {
  set tech [ord::get_db_tech]
  set replaced {}
  set lef [open $::platform/lef/sg13g2_tech.lef]
  set layer ""
  foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set cut [$tech findLayer $layer]
      if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
        dict set replaced $layer [$cut getResistance]
        $cut setResistance $ohms
      }
    }
  }
  close $lef
  if {[dict size $replaced] == 0} {
    error "lef_via_resistance: no cut layer's resistance in the technology LEF"
  }
  return $replaced
}

proc set_via_resistance {values} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $values {
    [$tech findLayer $layer] setResistance $ohms
  }
}
