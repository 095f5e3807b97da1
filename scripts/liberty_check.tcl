# Slack at every pin of the hardened block's copies in the top, one mode, corner and model
#
# LIBERTY_MODEL liberty links the block's Liberty view, flat links its netlist and
# parasitics under each instance, as flat_timing.tcl does.

set results [open $::env(LIBERTY_RESULTS) w]
proc result {args} {
  puts $::results [join $args "\t"]
  flush $::results
}

# Libraries and netlists
foreach lib $::env(LIBERTY_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(LIBERTY_NETLISTS) {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $::env(LIBERTY_TOP)]} {
  error "a cell of the netlists is in no library"
}

set model $::env(LIBERTY_MODEL)
set block $::env(LIBERTY_BLOCK)
set instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $block" *] { get_full_name $cell }]]
result model $model
result instances [llength $instances] {*}$instances

# Parasitics
read_spef $::env(LIBERTY_TOP_SPEF)
if {$model eq "flat"} {
  foreach instance $instances {
    read_spef -path $instance $::env(LIBERTY_BLOCK_SPEF)
  }
}

# Constraints with the built clock trees
set ::clock_tree_built 1
read_sdc $::env(LIBERTY_SDC)
set_propagated_clock [all_clocks]

# Port paths
# The port budgets count from the mean clock arrival, which in the flat model takes in
# the block's registers as well, so the two models would differ by the reference alone.
# Both models leave the ports out, and every remaining path through a block pin starts
# and ends at a register or a macro.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

# Drivers without parasitics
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

# Worst path through each pin of each copy
# A Liberty input pin is the endpoint of its own setup or hold check, so its paths are
# found with -to. In the flat model the same paths go on to the block's registers.
set side [expr {$::env(LIBERTY_CHECK) eq "setup" ? "max" : "min"}]
set clock_pins $::env(LIBERTY_BLOCK_CLOCKS)
foreach instance $instances {
  set inputs($instance) {}
  set outputs($instance) {}
  foreach pin [get_pins $instance/*] {
    set port [get_name $pin]
    if {$port in $clock_pins} continue
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      lappend inputs($instance) $pin
      set through [expr {$model eq "liberty" ? "-to" : "-through"}]
    } elseif {$direction eq "output"} {
      lappend outputs($instance) $pin
      set through -through
    } else {
      error "[get_full_name $pin] is $direction"
    }
    set end [lindex [find_timing_paths -path_delay $side $through $pin -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end eq ""} {
      result pin $instance $port $direction none
    } else {
      result pin $instance $port $direction [format %.3f [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
    }
  }
}

# Paths through a copy
# A pin of a flat copy names every wire that crosses it. Where the top wires an output of
# a copy back to one of its inputs (it joins the four scan chains of each tile) both pins
# name the same wire, so the search runs from the leaf pins behind each input to the leaf
# driver behind each output, and a path must cross the copy inwards first.
proc inner {pin direction} {
  if {![get_property $pin is_hierarchical]} {
    return $pin
  }
  set net [get_nets -quiet [get_full_name $pin]]
  if {$net eq ""} {
    return {}
  }
  get_pins -quiet -of_objects $net -filter "direction == $direction && is_hierarchical == 0"
}

foreach instance $instances {
  set entries {}
  foreach pin $inputs($instance) {
    lappend entries {*}[inner $pin input]
  }
  set exits {}
  foreach pin $outputs($instance) {
    lappend exits {*}[inner $pin output]
  }
  set end [lindex [find_timing_paths -path_delay $side -through $entries -through $exits \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$end eq ""} {
    result through $instance [llength $entries] [llength $exits] none
  } else {
    result through $instance [llength $entries] [llength $exits] [format %.3f [get_property $end slack]] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
  }
}

result end
close $results
