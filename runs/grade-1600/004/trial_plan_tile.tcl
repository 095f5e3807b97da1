# Upper tree by hand for the tile, as run tile1600-009 sourced it before the tree (not kept)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] trial_clock_gate_split.tcl]

set root_net [$block findNet clk]
set group_master [[ord::get_db] findMaster $::env(GROUP_MASTER)]
set branch_master [[ord::get_db] findMaster $::env(BRANCH_MASTER)]
set root_master [[ord::get_db] findMaster $::env(ROOT_MASTER)]

# ungated registers into groups driven by group buffers
set ungated {}
set level2 {}
foreach it [$root_net getITerms] {
  if {![$it isInputSignal]} continue
  set m [[$it getInst] getMaster]
  if {[string match ICG* [$m getName]]} { lappend level2 $it } else { lappend ungated $it }
}
set count [expr {([llength $ungated] + $group_size - 1) / $group_size}]
set index 0
set leaf_nets {}
foreach part [split_sinks $ungated $count] {
  incr index
  set buf [odb::dbInst_create $block $group_master clock_group_$index]
  set net [odb::dbNet_create $block clock_group_${index}_net]
  $net setSigType CLOCK
  [$buf findITerm A] connect $root_net
  [$buf findITerm Y] connect $net
  foreach s $part { $s disconnect; $s connect $net }
  place_at_centre $buf $part
  lappend level2 [$buf findITerm A]
  lappend leaf_nets [$net getName]
}
foreach it $level2 {
  set inst [$it getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend leaf_nets [[$inst findITerm GCLK] getNet] }
}
set leaf_nets [lmap n $leaf_nets { expr {[string match *dbNet* $n] ? [$n getName] : $n} }]

# level-2 drivers into branch clusters
set branches $::env(BRANCHES)
set index 0
set branch_insts {}
foreach part [split_sinks $level2 $branches] {
  incr index
  set buf [odb::dbInst_create $block $branch_master clock_branch_$index]
  set net [odb::dbNet_create $block clock_branch_${index}_net]
  $net setSigType CLOCK
  [$buf findITerm A] connect $root_net
  [$buf findITerm Y] connect $net
  foreach s $part { $s disconnect; $s connect $net }
  place_at_centre $buf $part
  lappend branch_insts [$buf findITerm A]
}

# root buffer at the centre of the branches
set root [odb::dbInst_create $block $root_master clock_root]
set rnet [odb::dbNet_create $block clock_root_net]
$rnet setSigType CLOCK
[$root findITerm A] connect $root_net
[$root findITerm Y] connect $rnet
foreach s $branch_insts { $s disconnect; $s connect $rnet }
if {$::env(ROOT_AT_PIN)} {
  set bt [$block findBTerm clk]
  set box [[lindex [$bt getBPins] 0] getBBox]
  $root setLocation [expr {([$box xMin]+[$box xMax])/2}] [expr {[$box yMax] + 1000}]
  $root setPlacementStatus PLACED
} else {
  place_at_centre $root $branch_insts
}
global_connect
detailed_placement
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$leaf_nets}"
puts "plan_tile: [llength $leaf_nets] leaf nets, $branches branches"
