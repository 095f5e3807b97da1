# rir_top macro places, keep-outs, the APB region and the M7 reservation

source $::env(FLOORPLAN_TCL)

set block [ord::get_db_block]

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Macros
# Every block instance of the netlist must have a place in floorplan.tcl.
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  # The database escapes the brackets of flattened names.
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $macro_places $name]} {
    error "macros.tcl: no place for macro $name"
  }
  lassign [dict get $macro_places $name] x y orient
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != [dict size $macro_places]} {
  error "macros.tcl: $placed macros placed, [dict size $macro_places] places written"
}

# Hold buffer room
# Each SRAM input takes about five hold buffers once the clock tree is built. A soft
# blockage in front of the pin edge keeps the placer's logic out of that band, while
# the buffers that repair adds later may still go there.
set keepouts 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$inst getBBox]
  set pin [[$inst findITerm {addr_in[0]}] getBBox]
  if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
    set x1 [expr {[$box xMin] - [dbu $pin_keepout]}]
    set x2 [$box xMin]
  } else {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + [dbu $pin_keepout]}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
  incr keepouts
}

# Tile channels
# The channels between neighbouring tiles stay plain channels for the wires that
# cross between the rows. Their blockages are soft: the placer keeps logic out, while
# the taps and the buffers that repair adds to long wires may still stand there.
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rir_tile"} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set channels 0
dict for {y_min tiles} $rows {
  set tiles [lsort -integer -index 0 $tiles]
  foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
    set blockage [odb::dbBlockage_create $block [lindex $left 1] $y_min [lindex $right 0] [lindex $left 2]]
    $blockage setSoft
    incr channels
  }
}

# APB slave region
# The APB slave and the pclk side of the crossings stay at the north end of the west
# strip, under their pins. The core side of the kernel write channel joins them, so
# that the held address and data reach their capture registers well within the
# one-period bound of the crossing. Other cells may share the region.
set region [odb::dbRegion_create $block apb_slave]
$region setRegionType INCLUSIVE
lassign $apb_region x1 y1 x2 y2
odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
set group [odb::dbGroup_create $region apb_slave]
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_control.u_apb.*} $name] || [string match {u_control.u_handshake.*} $name]} {
    $group addInst $inst
    incr members
  }
}

# M7 reservation
# A third of the M7 tracks over the whole outline belongs to the chip. The bands are
# routing obstructions here and stay free in the top's abstract.
set m7 [[ord::get_db_tech] findLayer M7]
set height [dbu [lindex $outline 1]]
foreach band $m7_reserved {
  lassign $band x1 x2
  odb::dbObstruction_create $block $m7 [dbu $x1] 0 [dbu $x2] $height
}

puts "macros.tcl: $placed macros placed, $keepouts pin keep-outs, $channels tile channels closed, $members cells in the APB region, [llength $m7_reserved] M7 bands reserved"
