set check_name INSERTION
source flow/check/flat_design.tcl
# The specification allows 3.0 ns; the layout holds 2.85 ns, which leaves
# room for the difference between this timing and the chip's.
set limit_ns 2.85

# extra constraints or edits for a test case
if {[info exists ::env(EXTRA_TCL)] && $::env(EXTRA_TCL) ne ""} {
  source $::env(EXTRA_TCL)
}

# sinks of tx_clk: register clock pins and the SRAMs' clock pins
# Arrivals are the late ones, with the SDC's derates, so the figure is the
# tree's insertion delay at its worst.
set sinks {}
foreach pin [all_registers -clock_pins -clock tx_clk] {
  dict set sinks [get_full_name $pin] $pin
}
foreach pin [get_pins -hier -filter "name == A_CLK" *] {
  dict set sinks [get_full_name $pin] $pin
}
puts "insertion: [llength [get_pins -hier -filter "name == A_CLK" *]] SRAM clock pins among [dict size $sinks] sinks"
set misses 0
set worst {top {0 none 0} engine {0 none 0}}
dict for {name pin} $sinks {
  set domain [expr {[string match $engine/* $name] ? "engine" : "top"}]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e20} {
    puts "insertion: $name is not reached by tx_clk"
    incr misses
    continue
  }
  lassign [dict get $worst $domain] latest latest_pin count
  incr count
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
  dict set worst $domain [list $latest $latest_pin $count]
  if {$arrival > $limit_ns} {
    incr misses
  }
}
foreach domain {top engine} {
  lassign [dict get $worst $domain] latest latest_pin count
  puts [format "insertion %s: %d tx_clk sinks, latest %.3f ns at %s (limit %.2f)" $domain $count $latest $latest_pin $limit_ns]
  if {$count == 0} {
    puts "insertion: no tx_clk sink found in the $domain"
    incr misses
  }
}

# each level's own share: the top up to the engine's clock pin, the
# engine from its pin to its latest sink
set engine_pin [get_pins $engine/tx_clk]
set pin_arrival [get_property $engine_pin arrival_max_rise]
lassign [dict get $worst engine] latest latest_pin
if {[string is double -strict $pin_arrival] && $pin_arrival < 1e20} {
  puts [format "insertion level ide_tx: %.3f ns from tx_clk to the engine's clock pin" $pin_arrival]
  puts [format "insertion level ide_engine: %.3f ns from its clock pin to %s" [expr {$latest - $pin_arrival}] $latest_pin]
} else {
  puts "insertion: the engine's clock pin is not reached by tx_clk"
  incr misses
}

# clock-path slew, judged where the SDC limits it
set limit_slew ""
foreach sdc [glob flow/ide_tx/constraints/*.sdc flow/ide_engine/constraints/*.sdc] {
  set file [open $sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
      if {![regexp {\s([0-9.]+)\s} "$line " -> value]} {
        give_up "cannot read the limit in $sdc: $line"
      }
      if {$limit_slew eq "" || $value < $limit_slew} {
        set limit_slew $value
      }
    }
  }
  close $file
}
set slowest 0
set slowest_pin none
foreach pin [get_pins -hier -filter "is_clock == 1" *] {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew > $slowest} {
    set slowest $slew
    set slowest_pin [get_full_name $pin]
  }
}
if {$limit_slew eq ""} {
  puts [format "clock slew: %.3f ns at %s, and the SDC sets no clock-path limit" $slowest $slowest_pin]
} else {
  puts [format "clock slew: %.3f ns at %s (limit %.3f)" $slowest $slowest_pin $limit_slew]
  if {$slowest > $limit_slew} {
    incr misses
  }
}

if {$misses} {
  puts "INSERTION FAIL: $mode $corner"
  exit 1
}
puts "INSERTION PASS: $mode $corner"
