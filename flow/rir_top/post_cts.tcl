# SRAM clock pins onto the register tree, then timing repair behind the tree
#
# Each SRAM is clocked with the registers around it: from the leaf net that passes
# nearest to its clock pin, among the leaves that its own clock net feeds through the
# tree's buffers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc tree_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set registers 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        incr registers
      } elseif {[string match BUF* $master] || [string match clkbuf* [$inst getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
    if {$registers} {
      lappend leaves $current
    }
  }
  return $leaves
}

# An SRAM clock pin loads as much as forty registers, so each SRAM gets a buffer of its
# own at its clock pin, driven from the net that feeds the chosen leaf's buffer. The
# SRAM then sits as deep in the tree as the registers on that leaf.
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
foreach item $::sram_clocks {
  lassign $item inst net_name
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 0
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    foreach iterm [$leaf getITerms] {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "post_cts.tcl: no register leaf of $net_name for [$inst getName]"
  }

  set leaf_driver [[$best getFirstOutput] getInst]
  set branch [[$leaf_driver findITerm A] getNet]
  set name "sram_clock_[string map {. _ \\ {} [ {} ] {}} [$inst getName]]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "post_cts.tcl: [$inst getName] on $name, beside [$leaf_driver getName]"
}
global_connect

source $::env(COMMON_DIR)/post_cts.tcl
