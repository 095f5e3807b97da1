# Clock arrival at every sink of each clock tree, one corner a session
#
# With two corners loaded the timer mixes their latencies, so each corner gets a
# session of its own, as in sign-off.

read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_spef $::env(SPEF)

# Constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set report [open $::env(REPORT) w]
proc result {args} {
  puts $::report [join $args "\t"]
}
result design $::env(DESIGN)
result corner $::env(CORNER)

# Early and late arrival of the rising transition at a pin
# The edge of the source that makes the rise is taken off, so a pin behind an
# inverting stage reads its latency and not half a period more.
proc rise_arrival {clock pin} {
  set name [get_name $clock]
  lassign [lmap edge [$clock waveform] { sta::time_sta_ui $edge }] rise fall
  with_output_to_variable text { report_arrival -digits 4 $pin }
  set number {-?[0-9][0-9.e+-]*}
  set early {}
  set late {}
  foreach line [split $text "\n"] {
    if {![regexp "^\\($name (\[\\^v\])\\) r ($number):($number) " $line -> edge first last]} {
      continue
    }
    set offset [expr {$edge eq "^" ? $rise : $fall}]
    lappend early [expr {$first - $offset}]
    lappend late [expr {$last - $offset}]
  }
  if {$early eq ""} {
    return {}
  }
  list [format %.2f [tcl::mathfunc::min {*}$early]] [format %.2f [tcl::mathfunc::max {*}$late]]
}

proc slew {pin} {
  format %.2f [get_property $pin slew_max_rise]
}

# Sink kinds
# Macros are told apart by their cell: the SRAM and the hardened block.
set sram_cells $::env(SRAM_CELLS)
set block_cells $::env(BLOCK_CELLS)
proc sink_kind {pin cell} {
  set name [get_property $cell ref_name]
  if {$name in $::sram_cells} {
    return sram
  }
  if {$name in $::block_cells} {
    return block
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  return other
}

# Unannotated drivers, to catch a clock net that the SPEF misses
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match "Found *" $name]} {
    dict set unannotated $name 1
  }
}

# Walk of each tree from its port
# Buffers, inverters and clock gates are tree cells, and a sink's level is the
# number of them between the port and its pin. A clock gate is also a sink.
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  result clock $clock_name [format %.2f [get_property $clock period]]
  set cells {buffer 0 inverter 0 gate 0 logic 0}
  set queue {}
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet -of_objects $source]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lassign [rise_arrival $clock $load] early late
      result root $clock_name [get_full_name $source] [get_full_name $load] $early $late
    }
    if {[dict exists $unannotated [get_full_name $source]]} {
      result unannotated $clock_name [get_full_name $source]
    }
    lappend queue [list $source 0]
  }

  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry driver level
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set cell_name [get_full_name $cell]
      if {[dict exists $seen $cell_name]} {
        continue
      }
      dict set seen $cell_name 1
      set master [get_lib_cells -quiet -of_objects $cell]
      set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
      set clock_outputs 0
      foreach out $outputs {
        incr clock_outputs [sta::is_clock $out]
      }

      if {$master ne "" && ([get_property $master is_buffer] || [get_property $master is_inverter])} {
        set kind [expr {[get_property $master is_buffer] ? "buffer" : "inverter"}]
      } elseif {$master ne "" && [get_property $master is_clock_gate]} {
        set kind gate
      } elseif {$clock_outputs && ![get_property $cell is_macro]} {
        set kind logic
      } else {
        set kind [sink_kind $load $cell]
      }

      set next [expr {$level + 1}]
      if {$kind in {buffer inverter gate logic}} {
        dict incr cells $kind
        foreach out $outputs {
          lappend queue [list $out $next]
          if {[dict exists $unannotated [get_full_name $out]]} {
            result unannotated $clock_name [get_full_name $out]
          }
        }
      }
      if {$kind ni {buffer inverter logic}} {
        lassign [rise_arrival $clock $load] early late
        if {$early eq ""} {
          set early none
          set late none
        }
        result sink $clock_name $kind [get_full_name $load] \
          [get_property $cell ref_name] $early $late [slew $load] $level
      }
    }
  }
  result cells $clock_name {*}$cells
}

result end
close $report
