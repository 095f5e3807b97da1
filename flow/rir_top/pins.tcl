# rir_top pins by edge, placed where the data enters and leaves
#
# The polygon link comes in on the west edge beside the input port and the intensity
# link leaves on the east edge beside the output FIFO, both at the height of the spine.
# clk and rst_n enter on the west edge at the head of the spine, next to the feeder
# and the raster SRAMs, whose read path is the tightest, and the clock tree runs east
# along the spine from there. The APB pins and pclk sit on the north edge over the
# APB slave at the north end of the west strip, with the pclk scan chain. The clk scan
# chains and the test pins sit on the south edge of the west strip.

source $::env(FLOORPLAN_TCL)

# Hooks are sourced inside a procedure, so what the procedures below share is global.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::width [lindex $outline 0]
set ::height [lindex $outline 1]
set ::group_gap 1.0
set spine_middle [expr {([lindex $spine 1] + [lindex $spine 3]) / 2.0}]
set west_middle [expr {[lindex $west_strip 2] / 2.0}]

# Ports of a list of names, bus bits in ascending order
proc port_names {block group} {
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
  return $names
}

# Groups along one edge, centred on a point of that edge, two tracks apart
proc place_edge {block edge layer_name groups centre} {
  global dbu width height group_gap
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set track [expr {2.0 * [$layer getPitch] / $dbu}]
  set grid [$block findTrackGrid $layer]
  if {$edge in {west east}} {
    set offset [expr {double([lindex [$grid getGridY] 0]) / $dbu}]
  } else {
    set offset [expr {double([lindex [$grid getGridX] 0]) / $dbu}]
  }
  set pin_width [expr {double([$layer getWidth]) / $dbu}]
  set pin_length [expr {4 * $pin_width}]

  set lists [lmap group $groups {port_names $block $group}]
  set count [llength [concat {*}$lists]]
  set span [expr {$track * ($count - 1) + $group_gap * ([llength $lists] - 1)}]
  set at [expr {$centre - $span / 2.0}]
  set placed {}
  foreach names $lists {
    foreach name $names {
      set on_track [expr {$offset + round(($at - $offset) / ($track / 2)) * ($track / 2)}]
      switch $edge {
        west  { set location [list [expr {$pin_length / 2}] $on_track]; set size [list $pin_length $pin_width] }
        east  { set location [list [expr {$width - $pin_length / 2}] $on_track]; set size [list $pin_length $pin_width] }
        north { set location [list $on_track [expr {$height - $pin_length / 2}]]; set size [list $pin_width $pin_length] }
        south { set location [list $on_track [expr {$pin_length / 2}]]; set size [list $pin_width $pin_length] }
      }
      place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
      lappend placed $name
      set at [expr {$at + $track}]
    }
    set at [expr {$at + $group_gap}]
  }
  return $placed
}

# Edges
set placed {}
lappend placed {*}[place_edge $block west M4 {
  {poly_ready poly_valid poly_data}
  {clk rst_n}
} $spine_middle]
lappend placed {*}[place_edge $block east M4 {
  {pix_ready}
  {pix_valid pix_last pix_data}
} $spine_middle]
lappend placed {*}[place_edge $block north M5 {
  {pclk presetn}
  {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}
  {apb_pready apb_pslverr apb_prdata}
  {scan_in[8] scan_out[8]}
} $west_middle]
lappend placed {*}[place_edge $block south M5 {
  {scan_en test_mode}
  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
} $west_middle]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $placed} {
    error "pins.tcl: port [$bterm getName] is in no pin group"
  }
}
puts "pins.tcl: [llength $placed] pins placed"
