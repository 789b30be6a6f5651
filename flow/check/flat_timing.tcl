set check_name FLAT
source flow/check/flat_design.tcl
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/checks/flat_timing"}]
file mkdir $reports

# extra constraints for a test case
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  source $::env(EXTRA_SDC)
}

# every driver annotated
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  give_up "cannot read the annotation report: $annotation"
}
puts "flat $mode $corner: $unannotated drivers without parasitics, $partial partly annotated"
if {$unannotated || $partial} {
  report_parasitic_annotation -report_unannotated > $reports/${mode}_${corner}_unannotated.txt
}

# slacks
set checks [dict get {slow {max min} fast {min}} $corner]
set missed 0
foreach check $checks {
  set name [dict get {max setup min hold} $check]
  report_checks -path_delay $check -group_path_count 20 -digits 3 -format full_clock_expanded > $reports/${mode}_${corner}_$name.txt
  set slack [sta::worst_slack -$check]
  if {$slack > 1e20} {
    give_up "$mode $corner: no $name path is timed"
  }
  set total [sta::total_negative_slack -$check]
  puts [format "flat %s %s: worst %s slack %.3f ns, total negative %.3f ns" $mode $corner $name $slack $total]
  if {$slack < 0} {
    incr missed
  }
}

if {$missed || $unannotated || $partial} {
  puts "FLAT FAIL: $mode $corner"
  exit 1
}
puts "FLAT PASS: $mode $corner"
