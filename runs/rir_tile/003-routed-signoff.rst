========================================
rir_tile 003: routed tile and sign-off
========================================

Run tile-003 took the tile from the clock tree of run 002 through global and detailed routing on
M2 to M6, filler cells and the GDS, and the whole sign-off ran on the result
(``make final views DESIGN=rir_tile``, then ``signoff run signoff/rir_tile.toml -j 8``, 8
threads). From a clean build the flow reaches the routed and checked tile in 3.5 minutes
(``make ci-route``), of which the clock tree and its repair take one minute and the routed timing
report 75 seconds.

Routing
=======

Global routing used 30% of the tracks and ended with no overflow; its tightest spot, in the
middle of the south edge just behind the pins, is 93% of what detailed routing can
fill. The repair on global-route wires left -7.1 ps on the squarer path, and detailed routing
started from there. The router finished with no violation in 13 s, and the repair hook after it
kept two rounds on extracted wires (260 hold buffers and five setup buffers), each of which
rerouted only the changed nets.

::

   M3   164760   56296   34.17%   0 / 0 / 0
   M4   123524   40066   32.44%   0 / 0 / 0
   Total 568090  169572  29.85%   0 / 0 / 0

Timing report
=============

The first routed report read 17.9 ps of setup and -6.5 ps of hold on four seg_data inputs, and the
sign-off read 8.2 and 9.7 ps. The report had extracted the wires but never handed them to the
timer, so it timed pin loads alone. It now runs in OpenROAD on the routed DEF, gives the cuts the
platform's resistance, passes the extraction through a SPEF file and reads the constraints after
the tree, as the sign-off does. Its setup figure now equals the sign-off's to 0.1 ps. Its hold
figure (7.6 ps) is lower than the sign-off's because the layout constraints leave scan_en free,
so shift paths are timed in the same pass.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF (ps)
     - overflow
     - router DRC
   * - clock tree (run 002)
     - -12.9
     - +6.3
     -
     -
   * - global route
     - -7.1
     - +8.8
     - 0
     -
   * - detailed route, report without parasitics
     - +17.9
     - -6.5
     - 0
     - 0
   * - detailed route, report as sign-off reads it
     - +8.2
     - +7.6
     - 0
     - 0
   * - sign-off
     - +8.169
     - +9.686
     - 0
     - 0

Sign-off
========

The first whole run failed two checks. ``structure`` found coef_data[63:60] unread, which the
specification asks for (bits 63:60 of a coefficient word are ignored), so they are listed under
``[[allow]]`` with that reason. ``record`` had no row in runs/signoff.csv yet. The second run, with
``--record``, passed:

::

   clocks  slew/func/TT  28.13 ps (at most 60); port_skew/func/SS 4.9 ps (at most 33.9)
   ir      drop/VDD 0.52 % (at most 1.5); drop/VSS 0.49 %, from the 78 and 91 M7 landing points
   power   16.02 mW on +test=workload, TT
   SIGNOFF PASS rir_tile: 27 passed

The routed tile holds 20,377 cells besides fill and taps, 49.5% RVT and 50.5% LVT, with no SLVT,
in 3,422 um2 of cell area (77% of the core). The supply is fed only where the top's M7 straps
cross the tile's M6 straps (flow/rir_top/tile_landings.json, 10.8 um a net), so the drop above is
the tile's share under the real feed.

Unchecked
=========

The DRC deck ran on 36 of the 49 windows of the die, and a second draw (``--seed 7``) also
passed. Setup holds 8 ps, or 1.2% of the period, and it rests on the repair of the squarer
path. Hold in flat timing across the top may read a few ps worse than here. The abstract views
were written from this routed database and replace the placed ones.
