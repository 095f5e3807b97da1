# Worst path of every endpoint of one hand-off level, one mode and one corner

set results [open $::env(RESULTS) w]
proc result {args} {
  puts $::results [join $args "\t"]
}

# Libraries and netlist
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
foreach instance [get_cells *] {
  if {[get_lib_cells -quiet -of_objects $instance] eq ""} {
    error "[get_full_name $instance] of $::env(NETLIST) has no library cell"
  }
}

# Parasitics and constraints as handed off
read_spef $::env(SPEF)
read_sdc $::env(SDC)
result timing $::env(LEVEL) $::env(MODE) $::env(CORNER) $::env(SIDE)
result inputs $::env(NETLIST) $::env(SPEF) $::env(SDC)

# Worst path of each endpoint
# An endpoint can end paths of several groups (two clocks, a bounded path), so only
# its worst path is kept.
set side $::env(SIDE)
foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
  set endpoint [get_full_name [$end pin]]
  set slack [$end slack]
  if {[info exists worst($endpoint)] && [lindex $worst($endpoint) 0] <= $slack} continue
  set kind [expr {[[$end pin] is_top_level_port] ? "port" : "pin"}]
  set worst($endpoint) [list $slack [$end check_role] $kind [get_full_name [get_property $end startpoint]]]
}
foreach endpoint [lsort [array names worst]] {
  lassign $worst($endpoint) slack check kind startpoint
  result path $side $check $kind [format %.3f [expr {$slack * 1e12}]] $endpoint $startpoint
}

result end
close $results
