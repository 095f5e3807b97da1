========================================================
 rir_top 008: the class-register gate and the final DEF
========================================================

Run top-008 rebuilt the top from synthesis with two fixes of closures that had rested on the last
repair pass or on a flow step that lost data. The tile is that of run tile-004, which repeats
tile-003 figure for figure. Both levels were built from clean build folders on 8 threads, the tile
in about 7 minutes and the top in about 10.

Clock-gate enable of the class registers
========================================

In runs top-006 and top-007 the clock gate u_front.u_sorter.u_class_gate took as its enable the
accepted word already classified, which ran from u_front.u_input.read_slot through the skid-slot
multiplexer, the 64-bit end-of-tile test and the 16-bit emptiness compares. That is eight levels
of logic into a gate clocked about 200 ps ahead of the leaf registers that launch it, and global
route read -17.6 ps (top-006) and -24.8 ps (top-007). Only the repair on routed wires closed it.

The class registers are read only while class_valid is set, and class_valid is a plain register
that still drops control and empty words, so the gate can open for every accepted word without any
change at the ports. The enable is now word_take, which starts at buffer_full and the handshake
registers. The slack of the gate's enable pin, timed at SS from each saved stage (placement
estimates before the tree, propagated clocks after it, global routes at the last):

.. list-table::
   :header-rows: 1

   * - stage
     - top-007
     - top-008
   * - placement, ideal clocks
     - not recorded
     - +199.7 ps
   * - after the tree
     - not recorded
     - +50.7 ps
   * - global route
     - -24.8 ps
     - +35.5 ps

::

   Startpoint: u_front.u_sorter.buffer_full[1]$_DFFE_PP_
   Endpoint: u_front.u_sorter.u_class_gate.u_icg
     89.1  614.6 ^ u_front.u_sorter.buffer_full[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
      0.7  890.9 ^ u_front.u_sorter.u_class_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
          35.5   slack (MET)

The top bench's seven runs pass with the same 18,432 cycles a tile and two lanes, line and branch
coverage stay at 99.2% and 99.3%, and the mutant scores stay at 30 of 30 and 19 of 20. The top
synthesizes to 15,873 cells, 85 fewer than before.

Reserved bands in the final DEF
===============================

The stock final report writes the final database and then deletes every routing obstruction
before it writes the DEF, so the final DEF of top-007 had lost the 76 M7 bands that the placed and
routed DEFs hold. The final stage now writes the DEF again from the final database before the GDS
merge, which draws no obstructions. The floorplan check reads that DEF::

   PASS  76 of 76 reserved M7 bands are obstructions over the whole height
   PASS  0 M7 obstructions besides the bands
   PASS  0 of 13097 M7 shapes (wires, vias, straps) lie in a reserved band

Stage figures
=============

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - overflow
   * - placement, ideal clocks
     - +31.0
     -
     -
   * - after the tree
     - +10.6
     - +5.4
     -
   * - global route
     - +10.1
     - +6.8
     - 119 tracks, at most 5 a gcell edge
   * - routed, extracted
     - +5.4
     - +7.1
     - 0 router violations, 0 open nets

Global route now meets setup without help. The routed setup slack is 11.6 ps below that of top-007
(+17.0 ps), on the broadcast's last stage into u_tile_4/seg_data[14], a 456 ps route across the
spine through eight buffers. The broadcast's last stage was already the top's worst way into a
tile in the flat timing of top-007 (into u_tile_3, +15.61 ps), and its slack follows how the spine
is routed, not the gate.
