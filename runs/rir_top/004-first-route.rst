===========================
rir_top 004: first route
===========================

Runs top-004 and top-005 routed the top in the 405.0 x 202.5 um outline of record 002, still with
the placed tile's views, and streamed a GDS in which the tile cell was left empty, because the
tile had no GDS yet. They were a rehearsal of the back end for the tile's routed views.

Clock tree
==========

The SRAM clock pins are taken off before the tree is built and put back after it, each behind a
BUFx8 of its own fed from the branch above the nearest register leaf. Clock wires are estimated
as M5. The tree is built from RVT buffers with its skew bounded, the constraints are read again
once it stands, so that the port budgets count from the registers' mean arrival, and timing is
repaired behind it. With the placed views the tiles' clock pins load 282 fF each and carry no
latency, so the 16 slew misses that stayed there (up to 363 ps against 320) are an artifact of
those views.

Routing
=======

Global routing left 134 tracks of overflow, at most one on any gcell edge, and 0.1% of the die
above what detailed routing can fill. Detailed routing on M2 to M7, with the reserved M7 bands as
obstructions, took 18 s on 8 threads and left no violation and no open net. Hold then read
worse on the extracted wires than on the global routes:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - hold misses
   * - after the tree (top-004)
     - +10.0
     - +5.4
     - 0
   * - global route (top-004)
     - +12.0
     - +7.2
     - 0
   * - routed (top-004)
     - +39.5
     - -9.8
     - 26
   * - routed, with repair on the routed wires (top-005)
     - +40.2
     - -7.4
     - 9

The worst misses in top-004 were scan-in paths of the sum and of the broadcast registers, which
the layout constraints time at the same edge as in shift mode, and SRAM address and write-data
inputs (-3.6 ps). A repair on the extracted wires after detailed routing cleared the scan-in
paths. The nine that stayed were APB inputs (-7.4 ps on apb_pwdata[3], whose register is clocked
10 ps after the pclk mean) and SRAM inputs (down to -2.2 ps). Both runs were superseded by the
routed tile views of record 006, which move every latency, so these were not chased further.

What went unchecked
===================

No sign-off group was finished on these databases: a timing and layout run on top-005 passed
grid and placement and was stopped when the tile's routed views arrived.
