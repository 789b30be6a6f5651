# boundary paths of the top, on its routed layout (PART layout) and on its
# timing view (PART model), at one corner
set corner $::env(CORNER)
set part $::env(PART)
set work $::env(WORK)
file mkdir $work

# Each port is timed to or from the port alone, with no budget, no
# uncertainty and the load that the view was written with, so that both
# sides compare the same arc. A timing view can be off by the interpolation
# of its tables between the slews and loads it was written at, about 1 ps
# on the routed top, so 10 ps is the bound.
set bound_ns 0.010
set output_load 0.020
set paths {
  tl_valid input tx_clk
  ll_ready input tx_clk
  {cfg_wdata[0]} input reg_clk
  tl_ready output tx_clk
  {ll_data[0]} output tx_clk
  {cfg_rdata[0]} output reg_clk
}
set supplies {VDD VDD_SW VSS}

proc give_up {message} {
  puts "BOUNDARY FAIL: $message"
  exit 1
}

proc zero_budgets {paths load} {
  foreach {name direction clock} $paths {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      give_up "no port $name"
    }
    if {$direction eq "input"} {
      set_input_delay 0.0 -clock $clock $port
    } else {
      set_output_delay 0.0 -clock $clock $port
      set_load $load $port
    }
  }
}

proc worst_slacks {paths} {
  set slacks {}
  foreach {name direction clock} $paths {
    set port [get_ports $name]
    foreach check {max min} {
      if {$direction eq "input"} {
        set found [find_timing_paths -from $port -path_delay $check]
      } else {
        set found [find_timing_paths -to $port -path_delay $check]
      }
      if {[llength $found] == 0} {
        give_up "no $check path at $name"
      }
      dict set slacks $name,$check [get_property [lindex $found 0] slack]
    }
  }
  return $slacks
}

proc derates {sdc} {
  set found {}
  set file [open $sdc]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced] && [file readable $sourced]} {
      set found [concat $found [derates $sourced]]
    } elseif {[regexp {^\s*set_timing_derate\s} $line]} {
      lappend found [string trim $line]
    }
  }
  close $file
  return $found
}

proc through_paths {} {
  llength [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -path_delay max -group_path_count 10]
}

if {$part eq "layout"} {
  set level ide_tx
  set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
  set blocks {ide_engine}
  set corners [list $corner]
  source flow/lib/setup.tcl
  source flow/lib/stage.tcl
  load_stage ide_tx 5_final
  set ::clock_tree_built 1
  source flow/lib/rc.tcl

  # the view's own constraints and parasitics
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  set_clock_uncertainty -setup 0.0 [all_clocks]
  set_clock_uncertainty -hold 0.0 [all_clocks]

  # wrapper around the view, port for port
  set buses {}
  set order {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $supplies} continue
    set direction [get_property $port direction]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      set name $bus
    } else {
      set bit ""
    }
    if {![dict exists $buses $name]} {
      lappend order $name
      dict set buses $name [list $direction {}]
    }
    if {$bit ne ""} {
      dict set buses $name [list $direction [concat [lindex [dict get $buses $name] 1] $bit]]
    }
  }
  set wrapper [open $work/wrapper.v w]
  puts $wrapper "module boundary_wrapper ([join $order {, }]);"
  foreach name $order {
    lassign [dict get $buses $name] direction bits
    if {[llength $bits]} {
      puts $wrapper "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
    } else {
      puts $wrapper "  $direction $name;"
    }
  }
  set connections [lmap name $order { string cat ".$name" "($name)" }]
  puts $wrapper "  ide_tx model ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper

  zero_budgets $paths $output_load
  set record [open $work/layout_$corner.txt w]
  foreach clock [all_clocks] {
    puts $record "clock [get_full_name $clock] [get_property $clock period]"
  }
  puts $record "through [through_paths]"
  dict for {key slack} [worst_slacks $paths] {
    puts $record "slack $key $slack"
  }
  close $record
  puts "boundary $corner: layout timed, [llength $order] ports in the wrapper"
  exit 0
}

# the timing view in the wrapper, against the layout's figures
set layout_figures $work/layout_$corner.txt
foreach input [list $::env(MODEL) $::env(SDC) $work/wrapper.v $layout_figures] {
  if {![file readable $input]} {
    give_up "missing $input"
  }
}
set_thread_count 1
read_liberty $::env(MODEL)
read_verilog $work/wrapper.v
link_design boundary_wrapper

set layout {}
set file [open $layout_figures]
foreach line [split [read $file] "\n"] {
  switch [lindex $line 0] {
    clock {
      create_clock -name [lindex $line 1] -period [lindex $line 2] [get_ports [lindex $line 1]]
    }
    through {
      set layout_through [lindex $line 1]
    }
    slack {
      dict set layout [lindex $line 1] [lindex $line 2]
    }
  }
}
close $file
set_propagated_clock [all_clocks]
zero_budgets $paths $output_load

# The view holds the derates inside its setup and hold arcs but leaves them
# out of its clock-to-output arcs, which the chip derates as it derates any
# cell. The SDC's derates are applied here as the chip would apply them.
foreach line [derates $::env(SDC)] {
  eval $line
}

set misses 0
dict for {key slack} [worst_slacks $paths] {
  lassign [split $key ,] name check
  if {![dict exists $layout $key]} {
    give_up "the layout gives no $check slack at $name"
  }
  set expected [dict get $layout $key]
  set difference [expr {$slack - $expected}]
  set verdict ok
  if {abs($difference) > $bound_ns} {
    set verdict over
    incr misses
  }
  puts [format "boundary %s %s %s: layout %.4f ns, view %.4f ns, difference %+.4f ns %s" \
    $corner $name [dict get {max setup min hold} $check] $expected $slack $difference $verdict]
}
# every port given a budget, for the view's combinational arcs
set_input_delay 0.0 -clock tx_clk [all_inputs -no_clocks]
set_output_delay 0.0 -clock tx_clk [all_outputs]
set model_through [through_paths]
if {$model_through != $layout_through} {
  puts "boundary $corner: $layout_through input-to-output paths on the layout, $model_through in the view"
  incr misses
} elseif {$layout_through == 0} {
  puts "boundary $corner: no input-to-output path, on the layout or in the view"
}

if {$misses} {
  puts "BOUNDARY FAIL: $corner, $misses over the bound of [expr {$bound_ns * 1000}] ps"
  exit 1
}
puts "BOUNDARY PASS: $corner, every difference within [expr {$bound_ns * 1000}] ps"
