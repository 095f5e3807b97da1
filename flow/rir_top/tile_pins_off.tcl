# Tile clock pins off the tree
#
# The tree builder would balance each tile pin by the tile's own latency from the root of
# the top's tree, so that the pins sit four levels down an H-tree whose upper levels run
# to the middle of the die and back. The top's registers were then padded to the tiles'.
# Taken off here, the tree is built for the top's own sinks alone, and tile_pins_on.tcl
# gives the pins a trunk of their own.

source [file join [file dirname [info script]] pre_cts.tcl]

set ::tile_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TILE_CELL)} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::tile_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
puts "tile_pins_off.tcl: [llength $::tile_clocks] tile clock pins taken off the tree"
