=====================================
rir_top 002: M7 straps and the spine
=====================================

Runs top-002 and top-003 took the top from placement through the clock tree to global routing,
with the placed tile's views of run tile-001 (8 threads).

Strap pitch and tile landings
=============================

The tile's drop analysis needs the points where the top's M7 straps land on its M6 straps, and
these must be the same in all eight copies. M7 runs vertically, so the mirrored southern copies see
the same x positions as the northern ones, and only the column pitch matters. We chose a pitch of
10.8 um for each net and made the column pitch a whole multiple of it. 10.8 um is 25 steps of the
tile grid and twice the tile's own strap period of 5.4 um, so each M7 strap can sit right over a
tile M5 strap of its own net (VSS over the tile's first M5 pair, VDD over the pair half a pitch
further east), and current goes straight down through the tile's M6 pin. The tile of 69.012 um
with at most 10 um of channel gives a column pitch of 75.6 um (seven strap pitches), so the
channels shrank from 9.612 to 6.588 um. The floorplan script checks that all four columns see the
same landings and writes them to flow/rir_top/tile_landings.json:

.. list-table::
   :header-rows: 1

   * - net
     - landings, x from the tile's origin (um)
   * - VSS
     - 1.380, 12.180, 22.980, 33.780, 44.580, 55.380, 66.180
   * - VDD
     - 6.972, 17.772, 28.572, 39.372, 50.172, 60.972

A check of the DEF after the grid was built found exactly these positions under all eight tiles.
The reservation now takes whole M7 tracks: a third of them, rounded up, in one band in every gap
between straps, each gap taking its share by width (2,110 of 6,328 tracks in the final outline).
The chip's feed points for the top's drop run are every strap at a 20 um pitch along it, written by
the same script into the sign-off configuration.

Spine height
============

The narrower channels shrank the outline to 366.1 x 183.1 um and the spine from 49.1 to 44.8 um.
With the upright 42 um SRAMs in it, the bin and kernel SRAMs stood 0.66 um below the northern tiles'
pin edges and 2.2 um above the southern ones. Global routing failed, worst at (123.1, 114.0) um,
where bin SRAM 2 meets the pin edge of u_tile_0, and the router counted 1,884 nets against 952
tracks across the spine from x = 119 to 200 um::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              488923         76823           15.71%             7 /  0 / 7191
   M4              504523        142337           28.21%            12 /  0 / 7492
   M6              453679        175185           38.61%             7 /  0 / 22866
   Total          3493866        792582           22.68%            26 / 13 / 38035
   [ERROR GRT-0116] Global routing finished with congestion.

Every tile has 257 pins on M5 across 54 um of its spine edge, and every wire to them turns
horizontal in the strip between the SRAMs and the tile. Over an SRAM only M6 runs east to west,
since the macro blocks M1 to M4. The floorplan now holds the spine at least at a set height and
lets the east strip take the width that the 2:1 outline adds. At 54 um (run top-003) the overflow
fell to 8,544 tracks, still over bin SRAM 2 (533 nets over it, 6 tracks a gcell) and in the
strips at the tile edges. At 64 um each strip is 11 um high, and the overflow fell to 134 tracks,
at most one on any gcell edge.

The same run showed a second fault. The raster SRAMs were hung on the nearest leaf of the register
tree, four of them on one leaf 43 um away, and the clock pin slew reached 433 ps, which cost the
feeder's read path 28 ps. Each SRAM now gets a BUFx8 of its own at its clock pin, driven from the
net that feeds the nearest leaf's buffer, so it sits as deep in the tree as the registers.

.. list-table::
   :header-rows: 1

   * - run
     - spine (um)
     - outline (um)
     - overflow (tracks)
     - M6 overflow
     - setup at CTS (ps)
     - setup at global route (ps)
   * - top-002
     - 44.8
     - 366.1 x 183.1
     - 38,035 (failed)
     - 22,866
     - +2.1
     - not reached
   * - top-003
     - 54.0
     - 384.5 x 192.2
     - 8,544
     - 5,952
     - -48.4
     - -13.8
   * - top-004
     - 64.3
     - 405.0 x 202.5
     - 134
     - 65
     - +10.0
     - +12.0

The outline grows by 10% over the plan's 374.8 x 187.4 um, all of it in the east strip and the
spine. It is not frozen yet. Both runs used the placed tile's views, whose clock pin loads 282 fF
with no tree behind it, so the 16 slew misses at the tiles' clock pins were left for the routed
views to settle.
