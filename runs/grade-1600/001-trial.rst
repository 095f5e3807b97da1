=========================================
 grade-1600 001: the trial at 625 ps
=========================================

The trial built revision 0x02 (release 1.1's tile RTL, and the top with the change
``saturated``) at 625 ps through the clock tree and global route at both levels, with SLVT in
the libraries, the constraints read again after the tree, and the top on the trial tile's own
views. Each level was also routed, so that the classes could be read on extracted wires.

Synthesis
=========

Synthesis maps with RVT, LVT and SLVT by slack, on the grade's constraints.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - RVT
     - LVT
     - SLVT
     - synthesis's estimate
   * - tile
     - 16,561
     - 52.5%
     - 28.3%
     - 19.2%
     - 625 ps missed by 13 ps (weight into mag_data)
   * - top's own logic
     - 15,845
     - 75.8%
     - 13.4%
     - 10.7%
     - 625 ps missed by 15 ps (poly_ready)

SLVT free in the layout (tile1600-001, top1600-001)
====================================================

With SLVT also open to the layout's repairs, the tile met 625 ps easily, but the repairs swapped
LVT cells to SLVT at every stage:

.. list-table:: Tile, stage by stage (the flow's reports, setup at SS, hold at FF)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - RVT
     - LVT
     - SLVT
   * - placed
     - -47.2 ps
     -
     - 51.5%
     - 25.6%
     - 23.0%
   * - clock tree
     - +14.6 ps
     - +7.8 ps
     - 47.6%
     - 19.3%
     - 33.0%
   * - global route
     - +13.6 ps
     - +7.3 ps
     - 47.6%
     - 11.7%
     - 40.7%

At 41% SLVT the tile is over the cap of 32%, as the specification's known risks foresaw (at
678 ps a free repair took a third of the tile, run tile-002). The top on that tile read +2.4 ps
at global route with 21.1% SLVT in its own cells and 71 global-route overflows.

No new SLVT in the layout (tile1600-002, top1600-002)
======================================================

With ``LAYOUT_DONT_USE = *_ASAP7_75t_SL`` the repairs may keep or drop synthesis's SLVT cells
but add none. They swapped most of them to LVT while closing timing:

.. list-table:: Tile (the flow's reports)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - RVT
     - LVT
     - SLVT
   * - placed
     - -41.2 ps
     -
     - 47.9%
     - 39.0%
     - 13.1%
   * - clock tree
     - +3.6 ps
     - +7.8 ps
     - 40.5%
     - 52.8%
     - 6.7%
   * - global route
     - +9.3 ps
     - +8.5 ps
     -
     -
     -
   * - routed
     - +13.9 ps
     - +5.5 ps
     - 40.2%
     - 54.4%
     - 5.4%
   * - after the swap-back
     - +8.0 ps (stage's timer)
     - +7.5 ps
     - 75.2%
     - 21.8%
     - 2.9%

The tile's sign-off on that layout (rir_tile_1600, whole run): setup +9.66 ps, hold +7.16 ps,
drop 0.577% of 1.0%, 18.94 mW at TT, every check passed but the record, which a first run cannot
have.

Worst paths by class
====================

Setup at SS by the project's class report (flow/common/path_classes.tcl, the stage's own timer;
at global route on the global-route estimate, after the swap-back on the extracted wires).

.. list-table:: Tile (tile1600-002)
   :header-rows: 1

   * - class
     - global route
     - after the swap-back
   * - square (accumulator into stage 7)
     - +6.8 ps
     - +8.0 ps
   * - multiply and adder trees
     - +9.7 ps
     - +8.0 ps
   * - weight
     - +10.5 ps
     - +8.0 ps
   * - accumulators
     - +31.4 ps
     - +8.3 ps
   * - coefficient store
     - +65.0 ps
     - +9.1 ps
   * - segment and coefficient inputs
     - +144.8 ps
     - +148.3 ps
   * - outputs (mag_data)
     - +137.8 ps
     - +143.2 ps

The swap-back spends every path's slack down to its margin, so after it every datapath class
sits at 8 ps.

.. list-table:: Top (top1600-002)
   :header-rows: 1

   * - class
     - global route
     - after the swap-back
   * - broadcast into the tiles
     - -21.7 ps
     - +6.2 ps
   * - bin sorter and rasterizer
     - -10.3 ps
     - +6.0 ps
   * - pix_ready into the output clock gate
     - +3.6 ps
     - +6.5 ps
   * - polygon inputs
     - +8.6 ps
     - +8.2 ps
   * - halo read
     - +15.8 ps
     - +6.2 ps
   * - sum's 24-bit add
     - +26.5 ps
     - +6.0 ps
   * - coefficient load
     - +45.3 ps
     - +6.3 ps
   * - tile outputs into the return stage
     - +46.2 ps
     - +6.9 ps
   * - output ports
     - +76.0 ps
     - +40.8 ps

As at 678 ps, global route reads the broadcast far below the routed result. No class needed a
change of RTL or a retiming, so the grade has none.
