# SRAM clock pins off the tree
#
# The tree builder would put the thirteen SRAMs on one macro tree with the tiles and
# clock them well ahead of their own registers, which costs hundreds of hold buffers.
# Their clock pins are taken off here and hung on the register tree in post_cts.tcl.

set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
puts "pre_cts.tcl: [llength $::sram_clocks] SRAM clock pins taken off the tree"
