# Flat timing of the top with every copy of the hardened block, one mode and corner

set results [open $::env(FLAT_RESULTS) w]
proc result {args} {
  puts $::results [join $args "\t"]
  flush $::results
}

# Libraries and netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $::env(FLAT_TOP)]} {
  error "a cell of the netlists is in no library"
}

set block $::env(FLAT_BLOCK)
set instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $block" *] { get_full_name $cell }]]
result instances [llength $instances] {*}$instances

# Parasitics
# Each copy takes the block's own file under its instance name. The top's file ends
# at the block's pins, so the two never describe the same net.
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# Constraints with the built clock trees
# The port budgets count from the mean clock arrival, which now takes in the block's
# registers behind its own tree.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  result mean_arrival [get_name $clock] [format %.2f [mean_clock_arrival [get_name $clock]]]
}

# Drivers without parasitics
# Unconnected outputs (carry and sum outputs left open, unused SRAM bits) have no
# net to annotate, so only drivers with a load count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr loaded
    result unannotated [get_full_name $pin] [get_full_name $net]
  }
}
result unannotated_loaded $loaded

# Slack of the check
# Only paths between registers count here. Port paths are timed by the top's own
# sign-off, whose mean clock arrival takes in the top's registers alone, as the port
# budgets are defined. In this flat session the mean would also take in the block's
# registers behind its own tree and move every budget by some 30 to 60 ps.
set side [expr {$::env(FLAT_CHECK) eq "setup" ? "max" : "min"}]
set registers [all_registers]
set worst_end [lindex [find_timing_paths -path_delay $side -from $registers -to $registers \
  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
if {$worst_end eq ""} {
  error "no path between registers was found"
}
set failing [find_timing_paths -path_delay $side -from $registers -to $registers \
  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
set total 0.0
foreach end $failing {
  set total [expr {$total + [get_property $end slack]}]
}
result worst_slack [format %.2f [get_property $worst_end slack]]
result total_negative [format %.2f $total]
result failing_endpoints [llength $failing]
result port_worst_slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]

# Worst path of each part
set block_cells {}
foreach instance $instances {
  set inside($instance) [get_cells $instance/*]
  lappend block_cells {*}$inside($instance)
}
set top_cells [get_cells -filter "ref_name != $block" *]
set top_from $top_cells
set top_to $top_cells

set paths $::env(FLAT_PATHS)
file delete $paths

proc worst {part from to} {
  set found {}
  foreach end [find_timing_paths -path_delay $::side -from $from -to $to -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [get_property $end startpoint] [get_property $end endpoint]]
    }
  }
  if {$found eq ""} {
    result path $part none
    return
  }
  lassign $found slack start end
  result path $part [format %.2f $slack] [get_full_name $start] [get_full_name $end]
  set file [open $::paths a]
  puts $file "Part: $part"
  close $file
  report_checks -path_delay $::side -from $start -to $end -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 2 >> $::paths
}

foreach instance $instances {
  worst inside:$instance $inside($instance) $inside($instance)
}
worst top_to_block $top_from $block_cells
worst block_to_top $block_cells $top_to
worst inside_top $top_from $top_to

# The worst path overall, which shows a path between two copies if one is the worst
result path overall [format %.2f [get_property $worst_end slack]] \
  [get_full_name [get_property $worst_end startpoint]] [get_full_name [get_property $worst_end endpoint]]

result end
close $results
