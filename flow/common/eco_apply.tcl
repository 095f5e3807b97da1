# Functional ECO on a routed database: the patch is wired in and only its nets are routed again

read_db $::env(START_ODB)
source $::env(PATCH_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name in the database"
  }
  return $net
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the database"
  }
  return $inst
}

# Routing layers and adjustments as in the level's global route
source $::env(FASTROUTE_TCL)

# Fillers out of the way of new cells
# Each filler is recorded, so that those which do not overlap a new cell come back with
# their own names and places, and only the gaps around the new cells are filled anew.
set fillers {}
set filler_masters {}
if {$eco_kind eq "all-layer"} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
      if {[lsearch $filler_masters [$master getName]] < 0} {
        lappend filler_masters [$master getName]
      }
    }
  }
  remove_fillers
  puts "ECO: removed [llength $fillers] fillers"
}

# Start placement, fillers aside
set start_places {}
foreach inst [$block getInsts] {
  lappend start_places $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]
}

# Routing method
# With "held" the touched nets are routed later in a session of their own, around the
# unchanged wiring of every other net (eco_route_held.tcl). With "router" they are routed
# here in the router's incremental mode, which may reroute their neighbours too.
set route_method $::env(ECO_ROUTE)
if {$route_method ni {held router}} {
  error "ECO: unknown routing method $route_method"
}
if {$route_method eq "router"} {
  global_route -start_incremental
}

# Patch: new nets, port nets kept for their old loads, cells, endpoint pins
set touched [dict create]
foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  dict set touched $name 1
}

foreach move $eco_port_moves {
  lassign $move port_name keep_name
  set keep [eco_net $keep_name]
  foreach iterm [[eco_net $port_name] getITerms] {
    $iterm disconnect
    $iterm connect $keep
  }
  dict set touched $port_name 1
}

# Spares and their tie nets are dont_touch, so the mark is lifted for the edit only.
proc eco_connect {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net [eco_net $net_name]
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  dict set ::touched $net_name 1
}

set added {}
set spares_used {}
set renamed {}
foreach cell $eco_cells {
  lassign $cell name master_name new pins rename
  if {$new} {
    if {$eco_kind ne "all-layer"} {
      error "ECO: a metal-only change cannot add $name"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "ECO: no cell $master_name in the libraries"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
  } else {
    set inst [eco_inst $name]
    if {[[$inst getMaster] getName] ne $master_name} {
      error "ECO: $name is [[$inst getMaster] getName], not $master_name"
    }
    lappend spares_used $name
  }
  foreach {pin net_name} $pins {
    eco_connect $inst $pin $net_name
  }

  # A spare flop that becomes a register takes the register's name.
  if {$rename ne ""} {
    # The database keeps the brackets of a name escaped, as it reads them from Verilog, so
    # the netlist, DEF and parasitics all name the register alike.
    set rename [string map {[ \\[ ] \\]} $rename]
    if {[$block findInst $rename] ne "NULL"} {
      error "ECO: an instance $rename exists already"
    }
    $inst rename $rename
    lappend renamed $name $rename
  }
}
puts "ECO: [expr {[llength $renamed] / 2}] spares renamed"

foreach item $eco_reconnect {
  lassign $item inst_name pin net_name
  eco_connect [eco_inst $inst_name] $pin $net_name
}

# Places of added cells
# Each new cell starts at the mean of the placed pins on its nets. Cells that see only
# other new cells take their places from those in the next pass.
proc eco_pin_center {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      if {[$other_inst getPlacementStatus] eq "UNPLACED"} {
        continue
      }
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
               [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

if {[llength $added] > 0} {
  set left $added
  for {set pass 0} {$pass < 20 && [llength $left] > 0} {incr pass} {
    set next {}
    foreach inst $left {
      set center [eco_pin_center $inst]
      if {$center eq {}} {
        lappend next $inst
        continue
      }
      $inst setLocation {*}$center
      $inst setPlacementStatus PLACED
    }
    set left $next
  }
  if {[llength $left] > 0} {
    error "ECO: no place found for [llength $left] new cells"
  }

  # Every start cell is locked, so that the placer moves only the new ones.
  foreach {inst status location orient} $start_places {
    if {$status in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status location orient} $start_places {
    if {$status in {PLACED FIRM}} {
      $inst setPlacementStatus $status
    }
  }

  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }

  # Move test: one start cell shifted by a site after legalization, which the frozen
  # check must catch. The shifted cell overlaps its neighbour: the result is for that
  # check alone.
  if {[info exists ::env(ECO_MOVE_TEST)] && $::env(ECO_MOVE_TEST) eq "1"} {
    set moved_on_purpose [eco_inst [lindex [lindex $eco_reconnect 0] 0]]
    lassign [$moved_on_purpose getLocation] x y
    $moved_on_purpose setLocation [expr {$x + $site_width}] $y
    puts "ECO: move test shifts [$moved_on_purpose getName] by one site"
    foreach iterm [$moved_on_purpose getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}

# Hold repair of the patch
# Inputs and short paths that the patch joins lose the hold buffers that their old
# loads had. Start cells and every net outside the patch are marked dont_touch, and the
# cells are locked, so the repair can only buffer the patch's nets and the placer only
# moves the new buffers.
if {[llength $added] > 0 && [info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  set ::clock_tree_built 1
  source $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
  source $::env(LAYER_PARASITICS_FILE)

  set before [llength [$block getInsts]]
  set held_insts {}
  foreach {inst status location orient} $start_places {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
    if {$status in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  detailed_placement
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  foreach {inst status location orient} $start_places {
    if {$status in {PLACED FIRM}} {
      $inst setPlacementStatus $status
    }
  }

  set known [dict create]
  foreach {inst status location orient} $start_places {
    dict set known $inst 1
  }
  foreach inst $added {
    dict set known $inst 1
  }
  foreach inst [$block getInsts] {
    if {![dict exists $known $inst]} {
      lappend added $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  puts "ECO: hold repair added [expr {[llength [$block getInsts]] - $before}] cells"
}

# Start cells must stand where they stood.
set moved 0
foreach {inst status location orient} $start_places {
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    puts "ECO: moved [$inst getName] from $location to [$inst getLocation]"
    incr moved
  }
}

# Wires of every touched net
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "ECO: [llength $rerouted] nets to route"

set file [open $::env(ECO_DIR)/layout.txt w]
puts $file "cells_added [llength $added]"
puts $file "spares_used [llength $spares_used]"
puts $file "start_cells_moved $moved"
puts $file "nets_rerouted [llength $rerouted]"
foreach name $rerouted {
  puts $file "rerouted $name"
}
close $file

if {$route_method eq "router"} {
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(ECO_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
}

# Fillers: the recorded ones where nothing new stands, then the gaps
if {$eco_kind eq "all-layer"} {
  set boxes {}
  foreach inst $added {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set restored 0
  foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [$db findMaster $master_name]
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    set clear 1
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setSourceType DIST
      incr restored
    }
  }
  filler_placement $filler_masters
  puts "ECO: restored $restored of [llength $fillers] fillers"
}
global_connect

# Held routing goes on from the patched layout in DEF, with the touched nets unrouted,
# and looks for open nets once their wiring is spliced in.
if {$route_method eq "held"} {
  write_def $::env(PATCHED_DEF)
} else {
  # Open nets after routing
  set open_nets {}
  foreach name $rerouted {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open_nets $name
    }
  }
  set file [open $::env(ECO_DIR)/layout.txt a]
  puts $file "open_nets [llength $open_nets]"
  close $file
  if {[llength $open_nets] > 0} {
    error "ECO: [llength $open_nets] rerouted nets have no wire: [lrange $open_nets 0 9]"
  }
  write_db $::env(OUT_ODB)
}
