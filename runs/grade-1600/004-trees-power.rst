==========================================================
 grade-1600 004: clock trees for latency, and power again
==========================================================

Release 1.3.1 closed the grade, but its clock reached the registers late and nobody had split
its power. The top's registers saw 465 to 512 ps of the 625 ps period at SS and the tile's 235
to 261 ps from its pin, and the tile drew 18.62 mW against the 17.55 mW that release 1.2's tile
scaled by the clock would draw. These runs split the power first, then rebuilt both levels'
trees and the repairs' price of area. All figures are sign-off's (power, slack) or the clock
check's on sign-off's extraction, SS unless FF is named, in ps and mW. Release 1.3.1's figures
come from run base-1.3.1, a release run of commit d089279 that rebuilt release-8's layouts
exactly.

Where the power went
====================

The split is the output of ``make power-split`` on each level's sign-off run (tables in
``004/``). The tile's part is its own run; the top's own cells are the top's run less the SRAMs
and the tiles, which sign-off adds as Liberty plus 3.3 mW for each SRAM and eight times the
tile's figure.

.. list-table::
   :header-rows: 1

   * - part
     - clock network
     - registers
     - combinational
     - leakage
     - total
   * - tile, release 1.2 at 678 ps
     - 1.818
     - 5.343
     - 9.021
     - 0.012
     - 16.183
   * - the same scaled by 678/625
     - 1.972
     - 5.796
     - 9.786
     - 0.013
     - 17.555
   * - tile, release 1.3.1
     - 2.070
     - 5.740
     - 10.807
     - 0.014
     - 18.618
   * - tile, release 1.4 (tile1600-014)
     - 1.924
     - 5.761
     - 9.841
     - 0.015
     - 17.526
   * - top's own cells, release 1.2
     - 2.839
     - 1.636
     - 1.201
     - 0.017
     - 5.675
   * - top's own cells, release 1.3.1
     - 2.939
     - 1.757
     - 1.182
     - 0.011
     - 5.879
   * - top's own cells, release 1.4 (top1600-013)
     - 2.936
     - 1.755
     - 1.195
     - 0.014
     - 5.886

Each group's figure is its cells' internal, switching and leakage power together; the leakage
column repeats the leakage of all cells. The SRAM part is 92.440 mW in release 1.2 (Liberty
53.44 mW and 13 x 3.0 mW), 100.656 mW in release 1.3.1 and 100.642 mW in release 1.4 (13 x
3.3 mW), and the tiles' part eight times the tile's figure. Every part came within 0.01% of
sign-off's: the renderer 227.579 mW (release 1.2), 255.476 mW (release 1.3.1) and 246.738 mW
(release 1.4).

The tile's excess over release 1.2 scaled by the clock (17.55 mW) lay almost all in the
combinational part: 10.79 mW against 9.79 mW scaled. Counted by origin (``make cell-origin``),
release 1.3.1's tile held 3,606 repair buffers where release 1.2's held 2,149, and they drew
4.04 mW against 2.66 mW. All of them came in the repair behind the clock tree: both tiles left
placement with about 1,200, and the 1.475 GHz repair added 930 while the grade's added 2,400.
That repair prices area at 20% of a 1% gain in period (router settings), which the tile needed
at 678 ps to close behind the tree; at 625 ps with SLVT in the netlist it bought timing with
buffers that switch with the data.

.. list-table:: Placed cells by origin (``make cell-origin``), cells
   :header-rows: 1

   * - level
     - synthesized
     - kept from synthesis
     - clock tree
     - hold buffers
     - other repair
     - spares, ties, port buffers, scan
     - placed
   * - tile, release 1.2
     - 16,513
     - 15,945
     - 419
     - 1,768
     - 2,633
     - 240, 4, 248, 4
     - 21,261
   * - tile, release 1.3.1
     - 16,561
     - 14,981
     - 379
     - 1,510
     - 5,310
     - 240, 4, 248, 4
     - 22,676
   * - tile, release 1.4
     - 16,561
     - 15,673
     - 337
     - 1,386
     - 3,350
     - 240, 4, 248, 4
     - 21,242
   * - top, release 1.2
     - 15,796
     - 15,444
     - 724
     - 4,900
     - 12,868
     - 285, 113, 219, 9
     - 34,562
   * - top, release 1.3.1
     - 15,893
     - 14,651
     - 711
     - 5,755
     - 16,044
     - 285, 113, 219, 9
     - 37,787
   * - top, release 1.4
     - 15,885
     - 15,237
     - 608
     - 4,212
     - 14,261
     - 330, 113, 213, 9
     - 34,983

The top's own cells grew from 15,893 synthesized to 37,787 placed in release 1.3.1. 1,242 of
the synthesized cells were taken out by the repairs, and 23,136 came in: 711 for the clock tree
(698 from the tree builder, 13 SRAM clock buffers), 5,755 hold buffers (among them those on the SRAM
inputs, which need about 50 ps of hold each, and 393 on the polygon and 41 on the scan inputs),
16,044 from the other repairs (6,909 buffers of setup repair, 3,886 cells of rebuilt logic, 5,132
buffers of slew and load repair and 117 of wire-length repair), 285 spares in 19
groups, 113 tie cells, 219 port buffers and 9 scan output drivers. In release 1.4 the top holds
2,804 cells fewer: 1,543 fewer hold buffers, 1,783 fewer repair cells and 103 fewer clock cells,
with 45 spares more (22 groups on the new placement). The ``004/`` tables list each group with its
area.

Trees tried in the tile
=======================

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - registers SS (skew)
     - FF (skew)
     - buffers, gates, levels
     - power
   * - base-1.3.1
     - release 1.3.1: RVT BUFx4/8/12f, root BUFx12f
     - 235.1-260.6 (25.5)
     - 123.4-139.1 (15.7)
     - 379, 42, 7
     - 18.618
   * - tile1600-006
     - RVT BUFx4 to BUFx24, root BUFx24 at the middle, leaf clusters of 64 within 60 um at a
       50 ps slew aim
     - 230.8-249.8 (19.1)
     - 124.5-137.7 (13.1)
     - 310, 42, 7
     - 18.709
   * - tile1600-007
     - 006, and every clock gate split into copies of up to 64 registers at the centre of its
       registers, ICGx8DC
     - 208.5-258.7 (50.2)
     - 112.5-138.7 (26.2)
     - 208, 59, 6
     - 18.647 (clock 2.27)
   * - tile1600-008
     - 007, the stage 7 gate split too and each copy delayed
     - 217.6-274.3 (56.7)
     - 119.8-153.6 (33.8)
     - 229, 60, 6
     - not run
   * - tile1600-009
     - 007, and the upper tree by hand: root, six branch buffers, the gates and buffers for
       groups of free registers all at level two
     - 209.8-272.4 (62.5)
     - 118.8-153.1 (34.3)
     - 369, 60, 6
     - 18.847 (clock 3.19)
   * - tile1600-010
     - 006 in LVT
     - 195.2-219.0 (23.9)
     - 111.6-126.8 (15.2)
     - 337, 42, 7
     - 18.753

The tree builder places each clock gate on its own schedule and balances the branches behind
gates against the rest, so an RVT tree stays at five to seven stages of 40 to 50 ps each at SS
(on the tree step's estimate the root alone took 57 ps, behind the clock port's 54 ps slew). Splitting the
gates (007) took 20 ps off the mean, but the big ICGs cost 0.3 mW of clock
power and the late stage 7 branch spread the skew to 50 ps. Building the upper levels by hand
(009) put every gate at level two, and without the builder's balancing the branches lay 62 ps
apart and the clock network drew 3.2 mW. LVT buffers (010) took 31 to 36 ps off the registers and kept the
skew. The tile's registers never reached the 190 ps target: run 010's others lie at 195 to
212 ps, and the stage 7 registers 14.6 ps after their mean on purpose.

The stage 7 registers' delayed clock stays one BUFx4 behind their gate. Its reason scales with
the tree: the 5% derates act on the gated branches that launch and capture do not share, which
are shorter on the new tree, and the stage 7 registers now lie 14.6 ps
after the others' mean (16.6 ps in release 1.3.1).

Repair and power
================

.. list-table::
   :header-rows: 1

   * - run
     - change
     - repair buffers
     - hold buffers
     - power
   * - tile1600-011
     - 006, and repair_timing -recover_power 100 on the global routes, with the port paths held
     - 3,385
     - 1,433
     - no cell changed
   * - tile1600-012
     - 006, area priced at 8%
     - 2,875
     - 1,848
     - 18.120
   * - tile1600-013
     - 006, area priced at 3%
     - 2,187
     - 1,820
     - 17.563
   * - tile1600-014
     - LVT tree of 010, area priced at 3% (kept)
     - 2,442
     - 1,386
     - 17.526
   * - tile1600-015
     - 014, area priced at 1.2% (the router's default)
     - not counted
     - not counted
     - 17.519, hold +8.3 after the stage

The router's power recovery changed no cell, and in a session on run 011's global routes,
spending spare slack in setup repair resized 15,000 cells and raised the power that the session
estimated by 12% (leakage by 3.3 times), so neither stayed. A lower price of area is the repair's own way of preferring a faster flavour to
a buffer, and at 3% it closes the tile at the stage's margin with 1,160 fewer buffers than at
20%. 1.2% gave no more. No cell is sized down after detailed routing, so the threshold stage
keeps its footing (fixed wires, swaps within a footprint).

The tile's port paths keep their slack inside the tile: the repairs only change paths that miss
their margin, and the port paths have over 160 ps. The trim of the inputs' last hold buffer was
also run for up to twenty rounds (run 011): the second round found no buffer that every corner
could spare, so one round stays. The tile's hold buffers at its inputs now number 261 on
seg_data and 217 on coef_data (305 and 222 in release 1.3.1), the count that the tile's own hold
budget (min 0 at the port) asks for; flat timing judges them at the top.

The top's tree
==============

The top's tree builder balanced each tile pin by the tile's own latency from the view, at the
fourth level of an H-tree whose upper levels ran from the port on the west edge to the middle of
the die and back: the pins sat at 245 ps, and the top's own registers were padded to the tiles'.
The tile pins are now taken off before the tree is built and put after it on a trunk of their
own from the port (``tile_pins_on.tcl``), and the early side waits behind delay buffers.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - top registers (skew)
     - tile registers
     - top minus tiles SS / FF
     - result
   * - release-8
     - release 1.3.1
     - 464.9-512.0 (47.1)
     - 458.4-491.8
     - within bounds
     - signed off
   * - top1600-010
     - tile pins on an LVT trunk, RVT tree with five buffer sizes, tile of run 006
     - not read
     - not read
     - not read
     - the threshold stage stopped: u_output.u_output_gate's enable from pix_ready missed by
       13.2 ps after routing
   * - top1600-011
     - LVT tree (BUFx4 to BUFx16f), trunk of LVT BUFx24 with a buffer every 110 um, aim +2.5 ps,
       gates whose enable keeps under 25 ps moved down by a BUFx4; tile of run 014
     - 397.4-455.1 (57.7)
     - 408.4-438.5
     - -8.4 / -15.1
     - FF offset out of bounds; three gates moved, their registers the latest
   * - top1600-012
     - 011 with a trunk of one long hop to the middle, and with a 110 um hop
     - stopped after the tree step
     - stopped
     - stopped
     - the long hop read the pins 17 ps later on the estimate; the wait loop then delayed both
       sides, so the loop takes one side only
   * - top1600-013
     - 011, aim +12 ps, one side waits, gate margin 10 ps with a BUFx2 (kept)
     - 409.4-452.1 (42.8)
     - 409.3-441.5
     - +2.5 / -7.6
     - see below

The top's own tree in LVT reaches its registers at about 340 ps on the estimate, against 420 ps
in RVT, but the tile pins come no earlier than 227 to 235 ps: the farthest lies 324 um from the
port, behind the trunk's five LVT stages. With the tile's own
183 to 207 ps the tiles' registers lie at 409 to 442 ps, and the top's tree waits five buffers
for them. The latest registers of the renderer are the output registers behind
u_output.u_output_gate (452.1 ps), whose gate waits one buffer so that its enable from
pix_ready keeps its setup. No attempt reached the 420 ps target.

What failed or was not run
==========================

- Target of 190 ps for the tile's registers from the tile's pin: best 218.7 ps (run 014), with
  RVT, split gates, a tree by hand and LVT tried.
- Target of 420 ps for every register of the renderer: best 452.1 ps (run 013), with an RVT
  trunk, an LVT trunk at two hops and the aim moved.
- Run 008's power was not measured, and run 012 was stopped after its tree step.
