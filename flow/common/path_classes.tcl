# Worst setup slack by class of path, at one corner
#
# Environment: ODB, LIBS, SDC, CLASSES (the level's path_classes.txt), REPORT, and SPEF
# for extracted wires; without it the global routes give the estimate.

read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
source [file join [file dirname [info script]] wire_rc.tcl]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc class_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    if {[string first / $pattern] >= 0} {
      set pins [concat $pins [get_pins -quiet $pattern]]
    } else {
      set pins [concat $pins [get_ports -quiet $pattern]]
    }
  }
  return $pins
}

set report [open $::env(REPORT) w]
puts $report [format "%-20s %10s %8s  %s" class slack_ps pins "worst path"]
puts $report [format "%-20s %10.1f %8s" all [sta::worst_slack -max] ""]
set classes [open $::env(CLASSES)]
foreach line [split [read $classes] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set name [lindex $line 0]
  set direction [lindex $line 1]
  set pins [class_pins [lrange $line 2 end]]
  if {[llength $pins] == 0} {
    error "path_classes: class $name matches no pin"
  }
  set paths [find_timing_paths -path_delay max -$direction $pins -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts $report [format "%-20s %10s %8d" $name unconstrained [llength $pins]]
    continue
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack]}]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $report [format "%-20s %10.1f %8d  %s -> %s" $name $slack [llength $pins] $start $end]
}
close $classes
close $report
