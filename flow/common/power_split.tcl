# Power of every instance at the typical corner on the workload's activity, with the part
# of the clock network that each instance plays

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
if {![link_design -no_black_boxes $::env(TOP)]} {
  error "power_split.tcl: $::env(TOP) has cells that no Liberty file holds"
}
read_spef $::env(SPEF)

# Port loads and drivers as the power run had them
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(LOADS)

# Activity
# Each line holds a pin or port name (the hierarchy written with dots), its transitions per
# second and its share of time high, apart by tabs. Densities are given per ns, the command unit.
set activity [dict create]
set file [open $::env(ACTIVITY)]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  lassign $fields name density duty
  if {[llength $fields] != 3 || ![string is double -strict $density] || ![string is double -strict $duty]} {
    error "power_split.tcl: unreadable activity line: $line"
  }
  dict set activity $name [list $density $duty]
}
close $file
if {[dict size $activity] == 0} {
  error "power_split.tcl: no activity in $::env(ACTIVITY)"
}

proc plain_name {object} {
  string map {\\ {} / .} [get_full_name $object]
}

set annotated [dict create]
set pins_seen 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin net] eq ""} {
    continue
  }
  incr pins_seen
  set name [plain_name $pin]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    dict set annotated $name 1
  }
}
foreach port [get_ports *] {
  set name [plain_name $port]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    dict set annotated $name 1
  }
}
set unmatched {}
dict for {name values} $activity {
  if {![dict exists $annotated $name]} {
    lappend unmatched $name
  }
}
if {[llength $unmatched]} {
  error "power_split.tcl: [llength $unmatched] activity names match no pin or port: [lrange $unmatched 0 9]"
}

# One pin read back: the timer must hold its density as given, per second.
dict for {name values} $activity {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    continue
  }
  set read [lindex [get_property $object activity] 0]
  set given [lindex $values 0]
  if {abs($read - $given) > 1e-3 * abs($given) + 1.0} {
    error "power_split.tcl: $name reads [get_property $object activity], the list gives $values"
  }
  break
}

# Clock network
# From each clock port, through buffers, inverters and clock gates, to the clock pins that
# the tree ends at. Each buffer and inverter met is a tree cell, each gate a clock gate.
set role [dict create]
set sinks [dict create register 0 gate 0 macro 0 other 0]
foreach port_name $::env(CLOCK_PORTS) {
  set port [get_ports -quiet $port_name]
  if {$port eq ""} {
    error "power_split.tcl: no clock port $port_name"
  }
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    error "power_split.tcl: clock port $port_name drives no net"
  }
  set queue [list $net]
  set visited [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set net_name [get_full_name $net]
    if {[dict exists $visited $net_name]} {
      continue
    }
    dict set visited $net_name 1
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set inst [get_property $pin instance]
      set name [plain_name $inst]
      if {[get_property $inst is_clock_gate]} {
        dict set role $name gate
        dict incr sinks gate
      } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        dict set role $name tree
      } else {
        if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
          dict incr sinks macro
        } elseif {[get_property $inst is_sequential]} {
          dict incr sinks register
        } else {
          dict incr sinks other
        }
        continue
      }
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend queue $next
        }
      }
    }
  }
}

# Every instance with its role, and its power (W) beside
set out [open $::env(ROLES) w]
puts $out "# pins_with_nets $pins_seen annotated_names [dict size $annotated]"
set counts {}
dict for {kind count} $sinks {
  lappend counts $kind=$count
}
puts $out "# clock_sinks $counts"
puts $out "instance\tcell\trole"
set instances [get_cells *]
foreach inst $instances {
  set name [plain_name $inst]
  if {[dict exists $role $name]} {
    set kind [dict get $role $name]
  } elseif {[get_property $inst is_clock_gate]} {
    set kind gate
  } elseif {[get_property $inst is_macro] || [get_property $inst is_memory]} {
    set kind macro
  } elseif {[get_property $inst is_sequential]} {
    set kind register
  } else {
    set kind logic
  }
  puts $out "$name\t[get_property $inst ref_name]\t$kind"
}
close $out
report_power -instances $instances -format json -digits 6 > $::env(POWER)
