# Spare cell groups, inserted after global placement
#
# Group centres come from the placed cells: a regular grid over the core (SPARE_GRID
# "columns rows"), or, with SPARE_RADIUS, first the centroids of the modules named in
# SPARE_NEAR and then the cell farthest from every centre until each cell lies within
# SPARE_RADIUS um (Manhattan) of one. The legalizer gives the group its sites; after
# that the spares are held in place (spares_hold.tcl).

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# One group: kind, master, count
set spare_mix {
  inv   INVx2_ASAP7_75t_R   2
  buf   BUFx4_ASAP7_75t_R   1
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  ao22  AO22x1_ASAP7_75t_R  1
  xor2  XOR2x2_ASAP7_75t_R  1
  flop  SDFHx1_ASAP7_75t_R  2
  icg   ICGx1_ASAP7_75t_R   1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# Placed standard cells
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend cells [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] [$inst getName]]
}
if {[llength $cells] == 0} {
  error "spares.tcl: no placed standard cells"
}

# Group centres
set core [$block getCoreArea]
set centres {}
if {[info exists ::env(SPARE_RADIUS)] && $::env(SPARE_RADIUS) ne ""} {
  set radius [expr {round($::env(SPARE_RADIUS) * $dbu)}]
  foreach prefix [split [string trim [expr {[info exists ::env(SPARE_NEAR)] ? $::env(SPARE_NEAR) : ""}]]] {
    if {$prefix eq ""} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach cell $cells {
      if {[string match "${prefix}.*" [lindex $cell 2]]} {
        incr sum_x [lindex $cell 0]
        incr sum_y [lindex $cell 1]
        incr count
      }
    }
    if {$count == 0} {
      error "spares.tcl: no placed cell of $prefix"
    }
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    puts "spares: centre of $prefix from $count cells"
  }
  # Farthest-first cover
  set distance {}
  foreach cell $cells {
    lappend distance 1e18
  }
  set pending $centres
  while 1 {
    foreach centre $pending {
      lassign $centre cx cy
      set updated {}
      foreach cell $cells d $distance {
        set here [expr {abs([lindex $cell 0] - $cx) + abs([lindex $cell 1] - $cy)}]
        lappend updated [expr {$here < $d ? $here : $d}]
      }
      set distance $updated
    }
    set worst -1
    set worst_index 0
    set index 0
    foreach d $distance {
      if {$d > $worst} {
        set worst $d
        set worst_index $index
      }
      incr index
    }
    if {$worst <= $radius || [llength $centres] >= 200} {
      break
    }
    set far [lindex $cells $worst_index]
    set pending [list [lrange $far 0 1]]
    lappend centres [lindex $pending 0]
  }
  puts [format "spares: %d groups, every cell within %.1f um" [llength $centres] [expr {double($worst) / $dbu}]]
} else {
  lassign $::env(SPARE_GRID) columns rows
  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [list [expr {[$core xMin] + ($column * 2 + 1) * $width / (2 * $columns)}] \
                            [expr {[$core yMin] + ($row * 2 + 1) * $height / (2 * $rows)}]]
    }
  }
  puts "spares: grid of $columns x $rows groups"
}

# Input pins of a master, supplies aside
proc input_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

# Groups: each cell starts at the centre, stacked over a few rows, and the legalizer
# spreads them into the nearest free sites.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set step [expr {round(1.2 * $dbu)}]
set group 0
set spare_insts {}
set spare_nets {}
foreach centre $centres {
  set tag [format "spare_g%02d" $group]
  lassign $centre cx cy
  set tie [odb::dbInst_create $block $tie_master "${tag}_tie"]
  set tie_net [odb::dbNet_create $block "${tag}_lo"]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $cx $cy
  $tie setPlacementStatus PLACED
  lappend spare_insts $tie
  lappend spare_nets $tie_net
  set offset 0
  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares.tcl: no master $master_name"
    }
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master "${tag}_${kind}_${k}"]
      foreach pin [input_pins $master] {
        [$inst findITerm $pin] connect $tie_net
      }
      $inst setLocation [expr {$cx + ($offset % 4) * $step}] [expr {$cy + ($offset / 4 - 1) * $row_height}]
      $inst setPlacementStatus PLACED
      lappend spare_insts $inst
      incr offset
    }
  }
  incr group
}
global_connect

foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
puts "spares: [llength $spare_insts] instances in $group groups"
