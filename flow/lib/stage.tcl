proc load_stage {level stage} {
  read_db build/layout/$level/$stage.odb
}

proc save_stage {level stage} {
  write_db build/layout/$level/$stage.odb
  write_def build/layout/$level/$stage.def
}

proc report_stage {level stage} {
  set reports build/layout/$level/reports
  file mkdir $reports
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/$stage.setup.txt
  report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/$stage.hold.txt
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  set figures [open $reports/$stage.figures w]
  puts $figures "stage $stage"
  puts $figures [format "wns %.3f" $setup]
  puts $figures [format "tns %.3f" $tns]
  puts $figures [format "hold %.3f" $hold]
  puts $figures [format "utilization %.1f" [expr {100.0 * [design_utilization]}]]
  puts $figures [format "area %.0f" [instance_area]]
  close $figures
  puts [format "%s %s: wns %.3f tns %.3f hold %.3f" $level $stage $setup $tns $hold]
}

proc instance_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {$area / double($unit * $unit)}
}

proc design_utilization {} {
  set core [[ord::get_db_block] getCoreArea]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / double($unit * $unit)}]
  expr {[instance_area] / $core_area}
}
