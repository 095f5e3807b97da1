# Tile clock pins onto a trunk of their own, then the rest of the step as before
#
# The tile pins get their clock from the port over a short trunk of strong buffers along
# the spine, in place of the fourth level of the top's H-tree. The top's registers and the
# tiles' then meet by the mean at SS: the tiles' registers are at their pin's arrival plus
# the tile's own latency, the middle of the clock tree paths of its SS view at the pin's
# slew, and whichever side is early waits behind delay buffers in front of its first cell.
# Arrivals are the middle of early and late, as the clock check reads them.

set block [ord::get_db_block]

proc middle_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow $pin }
  set number {-?[0-9][0-9.e+-]*}
  foreach line [split $text "\n"] {
    if {[regexp "^\\(clk \\^\\) r ($number):($number) " $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "tile_pins_on.tcl: no rising arrival at $pin"
}

# Clock tree paths of the view's clock pin, by input slew
proc view_latency {lib_file slew} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"clk\")" $text]
  if {$start < 0} {
    set start [string first "pin(clk)" $text]
  }
  if {$start < 0} {
    error "tile_pins_on.tcl: no clk pin in $lib_file"
  }
  set clock_pin [string range $text $start [expr {$start + 4000}]]
  set latency {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\((\\w+)\\)\[^\"\]*values\\(\"(\[^\"\]+)\"" \
            $clock_pin -> template values]} {
      error "tile_pins_on.tcl: no $kind in $lib_file"
    }
    if {![regexp "lu_table_template\\($template\\)\[^\"\]*index_1\\(\"(\[^\"\]+)\"" $text -> index]} {
      error "tile_pins_on.tcl: no template $template in $lib_file"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    set value [lindex $delays end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      if {$slew <= [lindex $slews $i]} {
        set x0 [lindex $slews [expr {$i - 1}]]
        set x1 [lindex $slews $i]
        set y0 [lindex $delays [expr {$i - 1}]]
        set y1 [lindex $delays $i]
        set value [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        break
      }
    }
    lappend latency $value
  }
  expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}
}

estimate_parasitics -placement

# Trunk of the tile pins
# A buffer at the port, one more on the way where the middle of the pins lies farther
# than TILE_CLOCK_HOP microns, one at the middle, and then halves of the pins down to
# groups of TILE_CLOCK_GROUP, whose buffer drives their pins.
set port_net [$block findNet [lindex [lindex $::tile_clocks 0] 1]]
set port [$block findBTerm [$port_net getName]]
set box [[lindex [$port getBPins] 0] getBBox]
set hop [expr {$::env(TILE_CLOCK_HOP) * 1000}]

proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TILE_CLOCK_BUFFER)] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

proc pin_xy {inst} {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  list $x $y
}

proc centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [pin_xy $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc branch {name insts input} {
  lassign [centre $insts] x y
  set net [trunk_buffer $name $x $y $input]
  if {[llength $insts] <= $::env(TILE_CLOCK_GROUP)} {
    foreach inst $insts {
      [$inst findITerm clk] connect $net
    }
    return
  }
  set keyed [lmap inst $insts { list [lindex [pin_xy $inst] 0] $inst }]
  set sorted [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]
  set half [expr {[llength $sorted] / 2}]
  branch ${name}_0 [lrange $sorted 0 [expr {$half - 1}]] $net
  branch ${name}_1 [lrange $sorted $half end] $net
}

set tiles [lmap item $::tile_clocks { lindex $item 0 }]
set x [expr {[$box xMin] + 2000}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set feed [trunk_buffer tile_clock_port $x $y $port_net]
lassign [centre $tiles] centre_x centre_y
set index 0
while {abs($centre_x - $x) + abs($centre_y - $y) > $hop} {
  incr index
  set step [expr {$hop / (abs($centre_x - $x) + abs($centre_y - $y))}]
  set x [expr {$x + ($centre_x - $x) * $step}]
  set y [expr {$y + ($centre_y - $y) * $step}]
  set feed [trunk_buffer tile_clock_feed$index $x $y $feed]
}
branch tile_clock_trunk $tiles $feed
detailed_placement
estimate_parasitics -placement

# Tiles against the top's registers
proc tile_mean {tiles} {
  set sum 0.0
  foreach inst $tiles {
    set name [$inst getName]
    set at_pin [middle_arrival $name/clk]
    set slew [get_property [get_pins $name/clk] slew_max_rise]
    set sum [expr {$sum + $at_pin + [view_latency $::env(TILE_SS_LIB) $slew]}]
  }
  expr {$sum / [llength $tiles]}
}

proc top_mean {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered]] {
    set sum [expr {$sum + [middle_arrival [get_full_name $pin]]}]
    incr count
  }
  if {!$count} {
    error "tile_pins_on.tcl: no registers on clk"
  }
  expr {$sum / $count}
}

# One more buffer in front of a clock pin
proc delay_tree_pin {input master name} {
  set block [ord::get_db_block]
  set first [$input getInst]
  set net [$input getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $input disconnect
  $input connect $output
  $buffer setLocation {*}[$first getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc delay_tree {first master name} {
  delay_tree_pin [$first findITerm A] $master $name
}

# The early side waits for the other: delay buffers go in front of the first cell of the
# top's tree or of the tile trunk, until the top's registers lie TILE_CLOCK_OFFSET ps
# after the tiles' by the mean on the tree's estimate.
set top_root ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "tile_clock_port"} {
    set top_root [$iterm getInst]
  }
}
set trunk_root [$block findInst tile_clock_port]
# The early side takes delay buffers of the first cell of TILE_CLOCK_WAIT one at a time
# until the gap is within half of what one adds, and the last buffer then takes whichever
# cell of the list leaves the least gap. Only one side waits.
set wait_cells $::env(TILE_CLOCK_WAIT)
set gap [expr {[tile_mean $tiles] + $::env(TILE_CLOCK_OFFSET) - [top_mean]}]
set side [expr {$gap > 0 ? "top" : "tiles"}]
set step 0
set last ""
set delays 0
while {abs($gap) > $::env(TILE_CLOCK_TOLERANCE) && abs($gap) > $step / 2.0 && $delays < 16
       && ($gap > 0) == ($side eq "top")} {
  incr delays
  if {$side eq "top"} {
    set top_root [delay_tree $top_root [lindex $wait_cells 0] tile_clock_wait_top$delays]
    set last $top_root
  } else {
    set trunk_root [delay_tree $trunk_root [lindex $wait_cells 0] tile_clock_wait_tiles$delays]
    set last $trunk_root
  }
  detailed_placement
  estimate_parasitics -placement
  set before $gap
  set gap [expr {[tile_mean $tiles] + $::env(TILE_CLOCK_OFFSET) - [top_mean]}]
  set step [expr {abs($before - $gap)}]
  puts [format "tile_pins_on.tcl: %s on the %s side added %.1f ps, %+.1f ps from the aim" \
    [lindex $wait_cells 0] $side $step $gap]
}
if {$last ne ""} {
  set best_cell [[$last getMaster] getName]
  set best_gap $gap
  foreach cell [lrange $wait_cells 1 end] {
    $last swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set trial [expr {[tile_mean $tiles] + $::env(TILE_CLOCK_OFFSET) - [top_mean]}]
    puts [format "tile_pins_on.tcl: last delay buffer as %s, %+.1f ps from the aim" $cell $trial]
    if {abs($trial) < abs($best_gap)} {
      set best_cell $cell
      set best_gap $trial
    }
  }
  $last swapMaster [[ord::get_db] findMaster $best_cell]
  detailed_placement
  estimate_parasitics -placement
}
puts [format "tile_pins_on.tcl: %d delay buffers, top registers %.1f ps, tile registers %.1f ps by the mean at SS" \
  $delays [top_mean] [tile_mean $tiles]]

# Clock gates whose enable misses
# A gate high in the tree gets its clock well before its registers, and an enable that
# comes from a port by its budget then misses setup at SS. Such a gate is moved down by
# delay buffers in front of its clock pin, which its registers follow, until its enable
# keeps CLOCK_GATE_ENABLE_MARGIN ps at SS.
proc enable_slack {gate} {
  set path [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins $gate/ENA]] 0]
  if {$path eq ""} {
    return 1e6
  }
  get_property $path slack
}

set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set moved {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set gate [string map {[ \\[ ] \\]} [$inst getName]]
  set index 0
  while {[enable_slack $gate] < $::env(CLOCK_GATE_ENABLE_MARGIN) && $index < 3} {
    incr index
    delay_tree_pin [$inst findITerm CLK] $::env(CLOCK_GATE_DELAY_CELL) \
      clock_gate_wait_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_$index
    detailed_placement
    estimate_parasitics -placement
  }
  if {$index} {
    lappend moved [format "%s (%d, enable %+.1f ps)" [$inst getName] $index [enable_slack $gate]]
  }
}
puts "tile_pins_on.tcl: [llength $moved] clock gates moved down: [join $moved {, }]"

source [file join [file dirname [info script]] post_cts.tcl]
