# rir_tile pins: every signal on the south edge, the side that faces the spine

# Pin groups from west to east, in the order the data flows: coefficients and
# segments come in from the broadcast, the results leave towards the running sum.
# clk sits near the middle of the edge, where the clock tree starts.
# A name stands for the port or for every bit of the bus.
set pin_groups {
  {coef_load coef_addr coef_data}
  {seg_valid seg_row seg_last seg_data}
  {clk rst_n}
  {scan_en test_mode scan_in}
  {mag_valid mag_data}
  {scan_out}
}
set pin_layer M5
set group_gap 1.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

# Ports of each group, bus bits in ascending order
set groups {}
set placed {}
foreach group $pin_groups {
  set names {}
  foreach port $group {
    set matches {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $port || ([regexp {^(\w+)\[\d+\]$} $name -> base] && $base eq $port)} {
        lappend matches $name
      }
    }
    if {![llength $matches]} {
      error "pins.tcl: no port $port"
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  lappend groups $names
  lappend placed {*}$names
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $placed} {
    error "pins.tcl: port [$bterm getName] is in no pin group"
  }
}

# Pitch on the layer's tracks
# The pins are spread over the middle 80% of the edge, at two tracks apart or more.
set layer [[ord::get_db_tech] findLayer $pin_layer]
set track [expr {double([$layer getPitch]) / $dbu}]
set track_grid [$block findTrackGrid $layer]
set track_offset [expr {double([lindex [$track_grid getGridX] 0]) / $dbu}]
set pin_count [llength $placed]
set gaps [expr {[llength $groups] - 1}]
set span [expr {0.8 * $die_width - $gaps * $group_gap}]
set pitch [expr {max(2, int($span / $pin_count / $track)) * $track}]
set used [expr {$pitch * ($pin_count - 1) + $gaps * $group_gap}]
set x [expr {($die_width - $used) / 2.0}]

# Place
set pin_width [expr {double([$layer getWidth]) / $dbu}]
set pin_length [expr {4 * $pin_width}]
foreach names $groups {
  foreach name $names {
    set on_track [expr {$track_offset + round(($x - $track_offset) / $track) * $track}]
    place_pin -pin_name $name -layer $pin_layer -location [list $on_track [expr {$pin_length / 2}]] \
      -pin_size [list $pin_width $pin_length]
    set x [expr {$x + $pitch}]
  }
  set x [expr {$x + $group_gap}]
}
puts "pins.tcl: $pin_count pins on $pin_layer along the south edge, pitch [format %.3f $pitch] um"
