# Scan chains stitched by location
#
# A first global placement gives every scan flop a place. The flops are cut into one
# vertical stripe per chain, west to east, in the order of the scan pins. Each chain
# climbs the west half of its stripe and comes down the east half, row band by row
# band, so it starts and ends near the pins on the south edge.
#
# SDFH has only the QN output, so each flop stores the complement of the one before
# it while shifting. A chain of odd length ends in an inverter, which makes every
# chain non-inverting from scan_in to scan_out. The chain file records the polarity
# in which each flop holds the shifted bit.

global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(2.16 * $dbu)}]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Serpentine order over row bands; direction 1 climbs, -1 descends
proc serpentine {flops band direction} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend keyed [list [expr {$y / $band}] $x $flop]
  }
  set order {}
  set rows [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  if {$direction < 0} {
    set rows [lreverse $rows]
  }
  set eastward 1
  foreach row $rows {
    set members [lsearch -all -inline -index 0 -integer $keyed $row]
    set members [lsort -integer -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $members]
    lappend order {*}[lmap item $members {lindex $item 2}]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Scan flops, west to east
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $inst]
  }
}
set flops [lmap item [lsort -integer -index 0 $flops] {lindex $item 1}]

set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\[\d+\]$} [$bterm getName] -> base]} {
    if {$base eq $::env(SCAN_INPUTS)} {
      lappend inputs [$bterm getName]
    } elseif {$base eq $::env(SCAN_OUTPUTS)} {
      lappend outputs [$bterm getName]
    }
  }
}
set inputs [lsort -dictionary $inputs]
set outputs [lsort -dictionary $outputs]
set chains [llength $inputs]
if {$chains == 0 || $chains != [llength $outputs]} {
  error "scan_stitch.tcl: [llength $inputs] scan inputs and [llength $outputs] scan outputs"
}

set report [open $::env(SCAN_CHAIN_FILE) w]
puts $report "# chain position instance polarity"
set total [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
                    [serpentine [lrange $stripe $half end] $band -1]]

  # Chain
  set previous [port_net $block [lindex $inputs $chain]]
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set name [string map {\\ {}} [$flop getName]]
    puts $report "$chain $position $name [expr {$position % 2 ? "inverted" : "true"}]"
    set previous [output_net $block $flop]
    incr position
  }

  # Scan output
  # The RTL ties each scan output low; that tie goes, and the chain drives the port.
  set port [$block findBTerm [lindex $outputs $chain]]
  set port_net [$port getNet]
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      set connected 0
      foreach other [$tie getITerms] {
        if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
          incr connected
        }
      }
      if {!$connected} {
        odb::dbInst_destroy $tie
      }
    }
  } else {
    set port_net [odb::dbNet_create $block [lindex $outputs $chain]]
    $port connect $port_net
  }
  set kind [expr {[llength $order] % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set driver [odb::dbInst_create $block [$db findMaster $kind] "scan_out_driver_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $port_net
  $driver setLocation {*}[[lindex $order end] getLocation]
  $driver setPlacementStatus PLACED
  $driver setDoNotTouch 1
  puts "scan_stitch.tcl: chain $chain has [llength $order] flops, [lindex $inputs $chain] to [lindex $outputs $chain]"
}
close $report
global_connect
