set check_name FLAT
source flow/check/flat_design.tcl
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/checks/flat_timing"}]
file mkdir $reports

# ports
# Port budgets refer to the mean clock arrival at the level's own registers,
# which each level's sign-off judges. Linked flat, that mean takes in the
# engine's later registers as well and moves every port's reference, so this
# check leaves the ports to sign-off and times the paths between registers
# and macros across both levels.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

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
if {$unannotated || $partial} {
  report_parasitic_annotation -report_unannotated > $reports/${mode}_${corner}_unannotated.txt
}

# A driver whose net has no load carries no timing, so it needs no
# parasitics (an engine output that the top does not read, behind its clamp).
if {$unannotated} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  set unloaded 0
  foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      give_up "cannot find the unannotated driver $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $loads] == 0 && [llength $ports] == 0} {
      puts "flat $mode $corner: $name drives no load"
      incr unloaded
    }
  }
  set unannotated [expr {$unannotated - $unloaded}]
}
puts "flat $mode $corner: $unannotated loaded drivers without parasitics, $partial partly annotated"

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
