# Clock gates split by register group, before the tree, as runs tile1600-008 and 009 sourced
# it (not kept); run tile1600-007 kept the gate of the delayed stage 7 registers whole
#
# A gate that clocks more registers than CLOCK_GATE_GROUP is copied, and each copy takes
# the registers of one part of its region, cut by repeated halving across the wider side.
# Every gate then sits at the centre of its own registers and drives their leaf buffers
# itself, so that no gate needs a tree of its own under it. The copies share the
# original's clock, enable and test enable. All of them take CLOCK_GATE_MASTER, which
# drives those leaves without a buffer between. A gate whose registers take their clock
# late (CLOCK_GATE_DELAYS) passes the delay to its copies, once the tree is built.

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_MASTER)]
if {$gate_master eq "NULL"} {
  error "clock_gate_split.tcl: no cell $::env(CLOCK_GATE_MASTER)"
}
set group_size $::env(CLOCK_GATE_GROUP)

proc pin_centre {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  list $x $y
}

# Sinks cut into count parts of nearly equal size
proc split_sinks {sinks count} {
  if {$count <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex [pin_centre $sink] 0 }]
  set ys [lmap sink $sinks { lindex [pin_centre $sink] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap sink $sinks { list [lindex [pin_centre $sink] $axis] $sink }]
  set sorted [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set first_count [expr {$count / 2}]
  set cut [expr {int(round([llength $sorted] * double($first_count) / $count))}]
  concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [split_sinks [lrange $sorted $cut end] [expr {$count - $first_count}]]
}

proc place_at_centre {inst sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [pin_centre $sink] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $sinks]
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  $gate swapMaster $gate_master
  if {![llength $sinks]} {
    continue
  }

  set count [expr {([llength $sinks] + $group_size - 1) / $group_size}]
  set parts [split_sinks $sinks $count]
  place_at_centre $gate [lindex $parts 0]
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set name "[$gate getName]_part$index"
    set copy [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block "[$output getName]_part$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $part {
      $sink disconnect
      $sink connect $net
    }
    place_at_centre $copy $part
    incr copies
  }
}
global_connect
detailed_placement
puts "clock_gate_split.tcl: [llength $gates] gates as $::env(CLOCK_GATE_MASTER), $copies copies for groups of $group_size"
