# UPF=FILE LAYOUT_DEF=FILE ENGINE_LEF=FILE RTL_NAMES=FILE openroad -no_init -exit flow/check/upf.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(ENGINE_LEF)
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

set faults 0
proc fault {text} {
  incr ::faults
  puts "UPF FAIL: $text"
}

# supply commands
# OpenROAD's reader takes domains, isolation, switches and level shifters.
# The supply and power state commands of IEEE 1801-2009 are read here, and
# anything else stops the read as an unknown command.
set supply_ports {}
set supply_nets {}
set domain_supplies {}
set port_states {}
set tables {}

proc known_domain {command domain} {
  if {[[ord::get_db_block] findPowerDomain $domain] eq "NULL"} {
    fault "$command: no power domain $domain"
  }
}

proc upf_version {version} {
  if {$version ni {2.0 2.1}} {
    fault "upf_version $version: only 2.0 and 2.1 are read"
  }
}

proc create_supply_port {name args} {
  sta::parse_key_args create_supply_port args keys {-domain -direction} flags {}
  if {[info exists keys(-domain)]} {
    known_domain "create_supply_port $name" $keys(-domain)
  }
  set direction [expr {[info exists keys(-direction)] ? $keys(-direction) : "in"}]
  if {$direction ni {in out}} {
    fault "create_supply_port $name: direction $direction"
  }
  if {[dict exists $::supply_ports $name]} {
    fault "create_supply_port $name: made twice"
  }
  dict set ::supply_ports $name $direction
}

proc create_supply_net {name args} {
  sta::parse_key_args create_supply_net args keys {-domain} flags {-reuse}
  if {[info exists keys(-domain)]} {
    known_domain "create_supply_net $name" $keys(-domain)
  }
  set exists [dict exists $::supply_nets $name]
  if {[info exists flags(-reuse)] && !$exists} {
    fault "create_supply_net $name -reuse: no such net yet"
  } elseif {![info exists flags(-reuse)] && $exists} {
    fault "create_supply_net $name: made twice without -reuse"
  }
  if {!$exists} {
    dict set ::supply_nets $name {}
  }
}

proc connect_supply_net {name args} {
  sta::parse_key_args connect_supply_net args keys {-ports} flags {}
  if {![dict exists $::supply_nets $name]} {
    fault "connect_supply_net $name: no such supply net"
    return
  }
  foreach port $keys(-ports) {
    if {![dict exists $::supply_ports $port]} {
      fault "connect_supply_net $name: no supply port $port"
    }
    dict lappend ::supply_nets $name $port
  }
}

proc set_domain_supply_net {domain args} {
  sta::parse_key_args set_domain_supply_net args keys {-primary_power_net -primary_ground_net} flags {}
  known_domain "set_domain_supply_net" $domain
  foreach net [list $keys(-primary_power_net) $keys(-primary_ground_net)] {
    if {![dict exists $::supply_nets $net]} {
      fault "set_domain_supply_net $domain: no supply net $net"
    }
  }
  dict set ::domain_supplies $domain [list $keys(-primary_power_net) $keys(-primary_ground_net)]
}

proc add_port_state {port args} {
  if {![dict exists $::supply_ports $port]} {
    fault "add_port_state $port: no such supply port"
  }
  foreach {key state} $args {
    if {$key ne "-state" || [llength $state] ni {2 4}} {
      fault "add_port_state $port: $key $state is not -state {NAME VALUE}"
      continue
    }
    set value [lrange $state 1 end]
    if {$value ne "off" && [catch {tcl::mathop::+ {*}$value}]} {
      fault "add_port_state $port: state [lindex $state 0] has value $value"
    }
    dict set ::port_states $port [lindex $state 0] $value
  }
}

proc create_pst {name args} {
  sta::parse_key_args create_pst args keys {-supplies} flags {}
  foreach supply $keys(-supplies) {
    if {![dict exists $::port_states $supply]} {
      fault "create_pst $name: supply $supply has no states"
    }
  }
  dict set ::tables $name supplies $keys(-supplies)
  dict set ::tables $name states {}
}

proc add_pst_state {name args} {
  sta::parse_key_args add_pst_state args keys {-pst -state} flags {}
  if {![dict exists $::tables $keys(-pst)]} {
    fault "add_pst_state $name: no table $keys(-pst)"
    return
  }
  set supplies [dict get $::tables $keys(-pst) supplies]
  if {[llength $keys(-state)] != [llength $supplies]} {
    fault "add_pst_state $name: [llength $keys(-state)] states for [llength $supplies] supplies"
    return
  }
  foreach supply $supplies state $keys(-state) {
    if {![dict exists $::port_states $supply $state]} {
      fault "add_pst_state $name: $supply has no state $state"
    }
  }
  dict set ::tables $keys(-pst) states $name $keys(-state)
}

# read
if {[catch {read_upf -file $::env(UPF)} message]} {
  fault "read_upf: $message"
  exit 1
}

# domains and their supplies against the layout
set top_domains 0
foreach domain [$block getPowerDomains] {
  set name [$domain getName]
  set elements [$domain getElements]
  if {[llength $elements] == 0} {
    incr top_domains
  }
  foreach element $elements {
    if {[$block findInst $element] eq "NULL"} {
      fault "domain $name: no instance $element in the layout"
    }
  }
  if {![dict exists $domain_supplies $name]} {
    fault "domain $name: no primary supplies"
    continue
  }
  lassign [dict get $domain_supplies $name] power ground
  foreach net [list $power $ground] type {POWER GROUND} {
    set layout_net [$block findNet $net]
    if {$layout_net eq "NULL" || [$layout_net getSigType] ne $type} {
      fault "domain $name: $net is no $type net of the layout"
    }
  }
  foreach element $elements {
    set instance [$block findInst $element]
    if {$instance eq "NULL"} continue
    foreach pin [$instance getITerms] {
      set type [$pin getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$pin getNet]
      set expected [expr {$type eq "POWER" ? $power : $ground}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        fault "domain $name: $element/[[$pin getMTerm] getName] is not on $expected"
      }
    }
  }
  puts "domain $name: power $power, ground $ground, elements {$elements}"
}
if {$top_domains != 1} {
  fault "$top_domains domains hold the top scope, where one must"
}

# supply ports against the layout's supply pins
foreach pin [$block getBTerms] {
  if {[$pin getSigType] in {POWER GROUND} && ![dict exists $supply_ports [$pin getName]]} {
    fault "supply pin [$pin getName] of the layout is no supply port"
  }
}
dict for {port direction} $supply_ports {
  set pin [$block findBTerm $port]
  if {$pin eq "NULL" || [$pin getSigType] ni {POWER GROUND}} {
    fault "supply port $port is no supply pin of the layout"
  }
}
dict for {net ports} $supply_nets {
  if {[llength $ports] == 0} {
    fault "supply net $net reaches no port"
  }
}

# isolation against the clamps of the layout
# Each output of an isolated domain must reach, through buffers, inverters,
# delay cells and antenna diodes only, gates of the clamp value's kind whose
# supply is the parent's and whose enables come from one driver at one
# polarity.
proc passes {instance} {
  set master [[$instance getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]}
}

proc trace_loads {net} {
  set found {}
  foreach port [$net getBTerms] {
    lappend found [list port $port]
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set instance [$pin getInst]
    if {[string match sg13g2_antenna* [[$instance getMaster] getName]]} continue
    if {[passes $instance]} {
      foreach output [$instance getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[trace_loads [$output getNet]]
        }
      }
    } else {
      lappend found [list pin $pin]
    }
  }
  return $found
}

proc trace_driver {net {inversions 0}} {
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} continue
    set instance [$pin getInst]
    if {[passes $instance]} {
      if {[string match sg13g2_inv_* [[$instance getMaster] getName]]} {
        incr inversions
      }
      foreach input [$instance getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [trace_driver [$input getNet] $inversions]
        }
      }
    }
    return [list [$instance getName] [expr {$inversions % 2}]]
  }
  return [list [$net getName] [expr {$inversions % 2}]]
}

set clamp_cell {0 sg13g2_and2_* 1 sg13g2_or2_*}
set rtl_names {}
set isolations 0
foreach isolation [$block getIsolations] {
  incr isolations
  set name [$isolation getName]
  set domain [$isolation getPowerDomain]
  if {$domain eq "NULL"} {
    fault "isolation $name: no such domain"
    continue
  }
  set domain_name [$domain getName]
  set value [$isolation getClampValue]
  set sense [$isolation getIsolationSense]
  set location [$isolation getLocation]
  set signal [$isolation getIsolationSignal]
  if {[$isolation getAppliesTo] ne "outputs"} {
    fault "isolation $name: applies to [$isolation getAppliesTo], where the clamps hold outputs"
  }
  if {![dict exists $clamp_cell $value]} {
    fault "isolation $name: clamp value $value"
    continue
  }
  if {$sense ni {high low} || $location ni {self parent}} {
    fault "isolation $name: sense $sense, location $location"
  }
  if {$signal eq ""} {
    fault "isolation $name: no isolation signal"
  }
  lappend rtl_names [list wire $signal]

  set parent_power ""
  foreach other [$block getPowerDomains] {
    if {[llength [$other getElements]] == 0 && [dict exists $domain_supplies [$other getName]]} {
      set parent_power [lindex [dict get $domain_supplies [$other getName]] 0]
    }
  }
  set clamp_power [expr {$location eq "parent" ? $parent_power : [lindex [dict get $domain_supplies $domain_name] 0]}]
  set outputs 0
  set clamps {}
  set enables {}
  foreach element [$domain getElements] {
    set instance [$block findInst $element]
    if {$instance eq "NULL"} continue
    lappend rtl_names [list cell $element]
    foreach pin [$instance getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
      incr outputs
      set loads [trace_loads [$pin getNet]]
      if {[llength $loads] == 0} {
        fault "isolation $name: $element/[[$pin getMTerm] getName] reaches no clamp"
      }
      foreach entry $loads {
        lassign $entry kind load
        if {$kind eq "port"} {
          fault "isolation $name: $element/[[$pin getMTerm] getName] reaches the port [$load getName] unclamped"
          continue
        }
        set gate [$load getInst]
        if {![string match [dict get $clamp_cell $value] [[$gate getMaster] getName]]} {
          fault "isolation $name: $element/[[$pin getMTerm] getName] reaches [$gate getName] ([[$gate getMaster] getName]) unclamped"
          continue
        }
        lappend clamps [$gate getName]
        foreach gate_pin [$gate getITerms] {
          if {[$gate_pin getSigType] eq "POWER"} {
            set supply [$gate_pin getNet]
            if {$supply eq "NULL" || [$supply getName] ne $clamp_power} {
              fault "isolation $name: clamp [$gate getName] is not on $clamp_power"
            }
          }
          if {[$gate_pin isInputSignal] && $gate_pin ne $load} {
            lappend enables [trace_driver [$gate_pin getNet]]
          }
        }
      }
    }
  }
  set enables [lsort -unique $enables]
  if {[llength $enables] != 1} {
    fault "isolation $name: the clamps' enables come from [llength $enables] drivers or polarities: $enables"
  }
  lassign [lindex $enables 0] root inverted
  puts "isolation $name: $outputs outputs of $domain_name, [llength [lsort -unique $clamps]] clamps on $clamp_power, enable from $root[expr {$inverted ? " inverted" : ""}] ($signal in the RTL)"
}
if {$isolations == 0} {
  fault "no isolation strategy"
}

# power states
# The isolated domain's supply must be off in some state in which the
# top's supply is on, or the isolation guards nothing.
dict for {table contents} $tables {
  set supplies [dict get $contents supplies]
  set off_states 0
  dict for {state values} [dict get $contents states] {
    set row [dict create {*}[concat {*}[lmap supply $supplies value $values {list $supply $value}]]]
    set switched 0
    set always_on 1
    dict for {domain supply} $domain_supplies {
      set power [lindex $supply 0]
      if {![dict exists $row $power]} continue
      set off [expr {[dict get $port_states $power [dict get $row $power]] eq "off"}]
      set elements [[$block findPowerDomain $domain] getElements]
      if {[llength $elements] == 0 && $off} {
        set always_on 0
      }
      if {[llength $elements] > 0 && $off} {
        set switched 1
      }
    }
    if {!$always_on} {
      fault "power state $state: the top's supply is off"
    }
    incr off_states $switched
    puts "power state $state: $values"
  }
  if {$off_states == 0} {
    fault "table $table: no state with an isolated domain off"
  }
}
if {[dict size $tables] == 0} {
  fault "no power state table"
}

# names that only the RTL holds, for the elaboration that follows
set names [open $::env(RTL_NAMES) w]
foreach entry [lsort -unique $rtl_names] {
  lassign $entry kind object
  puts $names "select -assert-count 1 [$block getName]/[string index $kind 0]:$object"
}
close $names

if {$faults > 0} {
  puts "UPF FAIL: $faults faults"
  exit 1
}
puts "UPF PASS: $::env(UPF) reads onto $::env(LAYOUT_DEF)"
