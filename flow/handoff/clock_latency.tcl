# clock arrivals and scan chain ends of both levels linked flat, for the
# integration tables
set check_name TABLES
source flow/check/flat_design.tcl
set out $::env(OUT)
file mkdir $out
set record [open $out/clocks_${mode}_$corner.txt w]

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || $value > 1e20} {
    give_up "[get_full_name $pin] is not reached by a clock"
  }
  return $value
}

# register and SRAM clock pins by clock and level
set sram_clocks [get_pins -hier -filter "name == A_CLK" *]
set clock_of {}
foreach clock {tx_clk reg_clk} {
  set pins [all_registers -clock_pins -clock $clock]
  if {$clock eq "tx_clk"} {
    set pins [concat $pins $sram_clocks]
  }
  set sinks {top {} engine {}}
  foreach pin $pins {
    set name [get_full_name $pin]
    dict set clock_of [file dirname $name] $clock
    set level [expr {[string match $engine/* $name] ? "engine" : "top"}]
    dict lappend sinks $level [arrival $pin]
  }
  dict for {level arrivals} $sinks {
    if {[llength $arrivals] == 0} continue
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $record [format "sinks %s %s %d %.4f %.4f %.4f" $clock $level [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
  }
}

# the engine's clock gate in the top, and the engine's clock pin
set gates [get_cells -hier -filter "ref_name == sg13g2_slgcp_1" *engine_clock_gate*]
if {[llength $gates] != 1} {
  give_up "expected one engine clock gate, found [llength $gates]"
}
set gate [get_full_name $gates]
puts $record [format "pin gate_input %s/CLK %.4f" $gate [arrival [get_pins $gate/CLK]]]
puts $record [format "pin gate_output %s/GCLK %.4f" $gate [arrival [get_pins $gate/GCLK]]]
puts $record [format "pin engine_input %s/tx_clk %.4f" $engine [arrival [get_pins $engine/tx_clk]]]

# first and last flop of each chain, with its clock
foreach port [get_ports scan_in*] {
  set chain [regsub {.*\[(\d+)\]$} [get_full_name $port] {\1}]
  set first [lsort -unique [lmap pin [get_fanout -from $port -endpoints_only -flat] { file dirname [get_full_name $pin] }]]
  set last [lsort -unique [lmap pin [get_fanin -to [get_ports "scan_out\[$chain\]"] -startpoints_only -flat] { file dirname [get_full_name $pin] }]]
  # the ends of a scan port's net also reach antenna diodes, which have no
  # clock: the chain's end is the clocked one among them
  foreach {end instances} [list first $first last $last] {
    set flops [lmap instance $instances { expr {[dict exists $clock_of $instance] ? $instance : [continue]} }]
    set clocked [lsort -unique [lmap instance $flops { dict get $clock_of $instance }]]
    if {[llength $clocked] != 1} {
      give_up "chain $chain: its $end flop has no single clock ($instances)"
    }
    set level [expr {[string match $engine/* [lindex $flops 0]] ? "engine" : "top"}]
    puts $record "chain $chain $end $clocked $level [lindex $flops 0]"
  }
}
close $record
puts "TABLES PASS: $mode $corner"
