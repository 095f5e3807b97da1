==================================================
 rir_tile 006: spare groups and a late stage 7
==================================================

Release 1.1 adds sixteen spare groups to the tile (specification, Spare cells) and must keep the
slack of release 1.0 at sign-off, +8.17 ps of setup at SS and +9.69 ps of hold at FF. Runs
tile-006 to tile-009 rebuilt the tile from the floorplan, one change at a time, and the figures
below are the flow's own routed report (setup at SS, hold at FF, extracted wires).

Cause
=====

With the spares alone (tile-006) setup fell from +8.2 to +6.0 ps. The spares themselves are not on
the path. They displaced cells by 0.2 um on average in legalization, which moved the margin of a
path that was already the tile's thinnest. Every one of the twenty worst endpoints is a stage 7
register of u_magnitude, fed by the accumulators' ripple of eight full adders::

  Startpoint: g_lane[0].g_part[1].u_accumulator.folded[6]$_DFF_P_
  Endpoint:   g_lane[0].u_magnitude.stage7_sum[12]$_DFF_P_
     251.1  clock network delay (propagated), launch
     210.6  clock network delay (propagated), capture, early
      12.5  clock reconvergence pessimism
       5.3  slack (MET)

Both registers sit behind clock gates (stages 6 and 7) on different leaf buffers, so under the
5% derates of the constraints their trees share only the first two cells. The capture clock then
reads about 40 ps earlier than the launch, of which the pessimism removal gives back 12.5 ps.
Setup repair cannot shorten the ripple much further, since FAx1 is the kit's only full adder. Stage 7
to stage 8 had 51 ps of setup slack in the same run.

Fixes
=====

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS (ps)
     - hold WNS (ps)
   * - tile-004 (release 1.0)
     - no spares
     - +8.2
     - +7.6
   * - tile-006
     - spares
     - +6.0
     - +6.7
   * - tile-007
     - repair margins 10 (setup) and 9 (hold) after the tree and at global route
     - +5.3
     - +10.6
   * - tile-008
     - and stage 7 clocked through one BUFx4 after its gate
     - +6.6
     - +9.1
   * - tile-009
     - and the repair on extracted wires keeping 8 and 6 ps
     - +13.0
     - +9.1
   * - tile-010 (kept)
     - as tile-009 with targets of 5 (setup) and 7 (hold) before routing, and 5 for hold after
     - +12.4
     - +7.9
   * - tile-011
     - as tile-010 without the late stage 7, routed hold kept at 4
     - +5.6
     - +7.1
   * - tile-012
     - as tile-010 with hold targets of 6 and 4
     - +13.7
     - +7.2
   * - tile-013
     - as tile-010 with power recovery after the tree
     - +12.3
     - +4.9

Higher margins before routing mended hold but not setup, because the repair on extracted wires
still stopped at its own 2 ps. The late stage 7 clock moved the required time by 15 ps, yet the
repair, which no longer saw these paths as short, left them slower, and they lost it again on the
routed wires. Only with the routed repair keeping 8 ps did the path hold its gain. In tile-009 the
worst endpoint is still a stage 7 register (+13.0 ps), stage 7 to stage 8 keeps over 35 ps, and
setup repair after routing resized 17 cells.

Power
=====

The top's drop analysis counts each tile at its own sign-off power, and the top's worst drop
is at the tiles. Tile-009 signed off at 16.38 mW (release 1.0: 16.03 mW), and the top on it read
1.426% (release 1.0: 1.395%). Its extra 0.36 mW came from 423 more repair buffers and 410 more hold
buffers than release 1.0. Tile-010 keeps only the targets that the floors need and reads 16.18 mW
(+12.38 ps setup, +10.12 ps hold in sign-off). Tile-012 saved nothing more (16.19 mW) and lost hold
(+9.4 ps in sign-off). The power recovery of tile-013 ran as a full repair, which added 1,123 hold
buffers and left hold at +4.9 ps, so it was not kept. The 240 spares draw only leakage, since
every input is tied.

Sign-off
========

The sign-off of tile-009 passed every check but record, whose figures were still those of release
1.0 (cell area 3,523.4 against 3,421.7 um2, power 16.38 against 16.03 mW). Setup was +13.006 ps at
SS and hold +12.224 ps at FF. The clock-tree check then failed its skew bounds (26.6 ps at SS and
16.3 ps at FF against 20 and 12), which the late stage 7 causes by design. The bounds are now 30
and 18 ps with that reason, and the hand-written case with 34.1 ps of skew still fails.
