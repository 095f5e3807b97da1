==============================================
 release-1: the clean sign-off of release 1.0
==============================================

Run release-1 is one ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a fresh clone of
commit 37859ba with an empty build folder. It rebuilt both levels from synthesis to GDS and their
views, ran the whole sign-off of rir_tile and then of rir_top with the release bars, and then every
one of the project's own checks. It took 37.5 minutes on 8 threads, of which the top's sign-off
took about 26. ``make handoff RUN=release-1`` on the same build then wrote the hand-off in 18 s.

Both levels gave SIGNOFF PASS with the release bars (nothing pending, the record of
runs/signoff.csv met within its 2%), and all sixteen own checks passed. No check failed in this
run, so no violation class had to be burned down. The layouts repeat those of runs tile-004 and
top-008 figure for figure, as the flow is deterministic at a pinned thread count.

.. list-table::
   :header-rows: 1

   * - figure
     - rir_tile
     - rir_top
   * - setup WNS at SS, hold WNS at FF
     - +8.169 ps, +9.686 ps
     - +5.374 ps, +7.207 ps
   * - static drop, VDD and VSS
     - 0.52%, 0.49%
     - 1.39%, 1.10%
   * - power at TT, workload
     - 16.02 mW
     - 226.24 mW
   * - synthesized cells, cell area
     - 16,513, 3,421.7 um2
     - 15,852, 4,793.6 um2
   * - RVT share of cells, SLVT
     - 49.5%, 0
     - 71.5% own, 53.4% with the tiles; 0
   * - clock insertion at SS, registers
     - 231.5 to 247.2 ps
     - 418.2 to 465.9 ps
   * - flat timing between registers
     -
     - setup +4.61 ps, hold +9.10 ps

The excerpts beside this record are taken from the run's logs: ``signoff.txt`` (sign-off verdicts
and notes), ``checks.txt`` (own checks), ``manifest.txt`` (hand-off manifest without the file
table), ``vt_rir_tile.txt`` and ``vt_rir_top.txt`` (Vt reports), ``clock_rir_tile.txt`` and
``clock_rir_top.txt`` (clock trees), and ``flat_timing.txt``.

Not checked in this run: DRC ran on 173 of the top's 861 windows, as the sign-off command samples
at this size. The Liberty check passed with one listed miss (u_tile_1/coef_data[43], hold at FF,
+2.73 ps optimistic in the tile's view with 160 ps of slack). The SRAM figures rest on its
typical-only view.
