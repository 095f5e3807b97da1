# rir_top scan chains, stitched by location after a first global placement
#
# Chain k (0 to 7) shifts on clk and takes tile k's four chains one after the other.
# Chain 8 holds the pclk flops. No chain crosses a clock domain, so no lockup latch is
# needed. The scan pins sit in the west strip, so each clk chain runs east along the
# spine through one share of the top's flops and comes back west through another,
# passing its tile on the way back. Every hop then joins near neighbours, and the
# first and last flops stand near the pins, which keeps the shift paths short enough
# for the functional period as well.
#
# SDFH has only the QN output, so each of the top's flops inverts the shifted bit. The
# tile's chains do not. A chain with an odd number of top flops ends in an inverter, so
# every chain is non-inverting from scan_in to scan_out.

global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(2.16 * $dbu)}]
set tile_chains 4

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

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Disconnect an input from its tie net, and remove the tie cell once it drives nothing
proc untie {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
    return
  }
  foreach driver [$net getITerms] {
    set tie [$driver getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
}

# Clock port behind a register's clock pin, through the clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  error "scan_stitch.tcl: [[$iterm getInst] getName] has no clock port"
}

# Order by columns of the given width, west to east (direction 1) or east to west
# (-1), running up and down the columns in turn
proc columns {flops width direction} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend keyed [list [expr {$x / $width}] $y $flop]
  }
  set order {}
  set keys [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  if {$direction < 0} {
    set keys [lreverse $keys]
  }
  set upward 1
  foreach key $keys {
    set members [lsearch -all -inline -index 0 -integer $keyed $key]
    set members [lsort -integer -index 1 [expr {$upward ? "-increasing" : "-decreasing"}] $members]
    lappend order {*}[lmap item $members {lindex $item 2}]
    set upward [expr {!$upward}]
  }
  return $order
}

# A synchronizer's first stage is followed straight by its second, so that its output
# feeds that flop and nothing else.
proc keep_synchronizers {order} {
  set names {}
  foreach flop $order {
    dict set names [$flop getName] $flop
  }
  set result {}
  foreach flop $order {
    set name [$flop getName]
    if {[string match *.stage2* $name] && [dict exists $names [string map {.stage2 .stage1} $name]]} {
      continue
    }
    lappend result $flop
    set second [string map {.stage1 .stage2} $name]
    if {[string match *.stage1* $name] && [dict exists $names $second]} {
      lappend result [dict get $names $second]
    }
  }
  return $result
}

# Scan flops by clock domain
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port [$inst findITerm CLK]] {
    clk {lappend core_flops $inst}
    pclk {lappend apb_flops $inst}
    default {error "scan_stitch.tcl: [$inst getName] is on an unknown clock"}
  }
}

# Shares of the clk flops
# The flops are dealt west to east into two shares a chain, one for the way out and
# one for the way back, so that every share runs the whole length at an even density.
set keyed [lmap flop $core_flops {list [lindex [$flop getLocation] 0] $flop}]
set by_x [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
set shares {}
set position 0
foreach flop $by_x {
  dict lappend shares [expr {$position % 16}] $flop
  incr position
}
set column [expr {round(10.0 * $dbu)}]

set report [open $::env(SCAN_CHAIN_FILE) w]
puts $report "# chain position instance polarity"
for {set chain 0} {$chain <= 8} {incr chain} {
  if {$chain < 8} {
    set out [columns [dict get $shares [expr {2 * $chain}]] $column 1]
    set back [columns [dict get $shares [expr {2 * $chain + 1}]] $column -1]
    set order [keep_synchronizers [concat $out $back]]

    # The tile joins the chain where the way back passes the middle of its pin edge.
    set tile [$block findInst "u_tile_$chain"]
    set tile_x [expr {([[$tile getBBox] xMin] + [[$tile getBBox] xMax]) / 2}]
    set join [llength $order]
    for {set index [llength $out]} {$index < [llength $order]} {incr index} {
      if {[lindex [[lindex $order $index] getLocation] 0] < $tile_x} {
        set join $index
        break
      }
    }
  } else {
    set tile NULL
    set order [keep_synchronizers [columns $apb_flops $column 1]]
    set join [llength $order]
  }

  # Chain
  set previous [port_net $block "scan_in\[$chain\]"]
  set position 0
  set flops 0
  foreach flop [concat [lrange $order 0 [expr {$join - 1}]] TILE [lrange $order $join end]] {
    if {$flop eq "TILE"} {
      if {$tile eq "NULL"} {
        continue
      }
      set polarity [expr {$flops % 2 ? "inverted" : "true"}]
      for {set link 0} {$link < $tile_chains} {incr link} {
        set input [$tile findITerm "scan_in\[$link\]"]
        untie $input
        $input connect $previous
        puts $report "$chain $position u_tile_$chain/scan_in\[$link\] $polarity"
        set previous [output_net $block [$tile findITerm "scan_out\[$link\]"] "u_tile_${chain}_scan_out_$link"]
        incr position
      }
      continue
    }
    untie [$flop findITerm SI]
    [$flop findITerm SI] connect $previous
    puts $report "$chain $position [$flop getName] [expr {$flops % 2 ? "inverted" : "true"}]"
    set previous [output_net $block [$flop findITerm QN] "[$flop getName]_scan_q"]
    incr position
    incr flops
  }
  set inverted [expr {$flops % 2}]

  # Scan output
  # The RTL ties each scan output low; that tie goes, and the chain drives the port.
  set port [$block findBTerm "scan_out\[$chain\]"]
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
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $port connect $port_net
  }
  set kind [expr {$inverted ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set driver [odb::dbInst_create $block [$db findMaster $kind] "scan_out_driver_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $port_net
  if {[llength $order]} {
    $driver setLocation {*}[[lindex $order end] getLocation]
  }
  $driver setPlacementStatus PLACED
  $driver setDoNotTouch 1
  puts "scan_stitch.tcl: chain $chain has $flops flops[expr {$chain < 8 ? " and tile $chain" : ""}]"
}
close $report
global_connect
