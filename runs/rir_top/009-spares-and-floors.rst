=============================================
 rir_top 009: spare groups and the 1.0 floors
=============================================

Release 1.1 adds spare groups to the top (specification, Spare cells) and must keep the margins
of release 1.0: setup +5.37 ps at SS, hold +7.21 ps at FF, flat timing +4.61 and +9.10 ps, and a
static drop of 1.39% (1.395% in the report). Runs top-009 and top-010 rebuilt the top from the
floorplan. In top-010 the spares take 19 groups, 285 cells and 40.4 um2, 1.69% of the top's logic cells.

Timing
======

Top-009 took the tile of run tile-009 and the top's release 1.0 repair targets. Its routed hold
fell to +5.4 ps on the APB inputs (apb_pwdata into u_control.u_apb.pwdata, with a minimum input
delay of 0 at the pclk registers' mean arrival), against +7.15 ps in release 1.0. Repair had
stopped at its 5 ps target, and the extra margin of release 1.0 had come from placement alone. Hold
is now repaired to 9 ps and kept at 7 ps on the extracted wires, and routed setup keeps 6 ps.
These buffers sit on pclk inputs with 10 ns of setup slack.

The thinnest path of release 1.0, the broadcast's last stage into u_tile_4 (+5.37 ps over 456 ps
of spine route), belongs to a class of 80 segment bits that one register each sends to all eight
tiles. In top-009 the worst of them reached u_tile_7 at +15.7 ps. In top-010 the rasterizer's coverage
registers led the list (+22.7 ps routed). In top-011 the broadcast into u_tile_3 reads +10.54 ps
in flat timing (release-3). The margin of this class
follows the routing of the longest branch of each broadcast net, so it is watched in every run
rather than fixed in one.

.. list-table:: Flow's routed report (setup at SS, hold at FF)
   :header-rows: 1

   * - run
     - tile
     - change
     - setup WNS (ps)
     - hold WNS (ps)
   * - top-008 (release 1.0)
     - tile-004
     - none
     - +5.4
     - +7.1
   * - top-009
     - tile-009
     - spares
     - +15.7
     - +10.6
   * - top-010
     - tile-010
     - spares, hold targets 9 and 7, routed setup 6
     - +22.7
     - +9.2
   * - top-011 (kept)
     - tile-010
     - hold targets 11 and 11
     - +11.1
     - +10.7

Top-010 signed off with +22.70 ps of setup and +7.60 ps of hold, and flat timing read +7.57 ps of
hold between the top's own registers, against the flat floor of +9.10 ps. The worst were the
broadcast's scan links into the rasterizer's SI pins, which sign-off reads up to 1.6 ps below the
flow's routed report. Top-011 repairs hold to 11 ps before and after routing: sign-off reads
+11.05 ps of setup and +11.34 ps of hold, and flat timing +10.54 and +10.16 ps (release-3). The
extra hold buffers cost 89 um2 of cell area and 0.04 mW.

Drop
====

The top's worst static drop lies at the tiles, which draw their own level's sign-off power. On
tile-009 (16.38 mW a tile against 16.03 in release 1.0) the top read 1.426%, against 1.395%. The
rest of the top hardly moved (5.5 mW of its own, as before), so the drop follows the tiles' power
at about 0.087% a milliwatt. Three attempts went at the cause:

1. Trimming the tile's repair targets to what its floors need (tile-010, run record rir_tile 006)
   took the tile to 16.18 mW.
2. M7 straps of 0.8 um instead of 0.544 um, for less resistance between the chip's feed points and
   the tiles' landings, left fewer M7 tracks to the spine's signals, and routed setup fell to
   +2.0 ps. It was not kept. Its drop was not measured, because that trial's analysis did not
   count the tiles.
3. Power recovery after the tile's tree ran as a full repair, added 1,123 hold buffers and cut hold
   to +4.9 ps (tile-013). It was not kept.

Top-010 and top-011 read 1.408% (9.86 mV), 0.013 points above release 1.0, which stays listed as
open with this cause.

Clock trees
===========

The clk tree holds its bounds (registers 435.3 to 467.3 ps at SS). The pclk tree does not hold
those of release 1.0: a spare group sits among the APB registers, and the gated branch of
u_control.u_apb.low_half took one more buffer level, which moved the latest pclk register from
184.3 to 215.8 ps at SS and the pclk skew from 11.5 to 31.9 ps (9.6 to 18.3 ps at FF). pclk runs at
10 ns, and its hold is met by 10 ps after repair, so the bounds were raised with that reason.
