================================================
 release-8: the clean sign-off of release 1.3.1
================================================

Run release-8 is one ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a fresh clone of commit
d089279 with an empty build folder. It rebuilt release 1.1's tile and top, held both to release
1.1's fingerprint (``make check-base``), applied the change ``saturated`` and held the changed top
to release 1.2's fingerprint (``make check-change``), then built the 1.6 GHz grade's tile and top
from the grade's copy of the project, ran the whole sign-off of rir_tile, rir_top-saturated,
rir_tile_1600 and rir_top_1600 with the release bars, one at a time, and every own check of both
grades. It took 96.6 minutes on 8 threads, the first 24 of them beside CI run ci-012 at low
priority. ``make handoff RUN=release-8`` and ``make grade-run GRADE=1600 GRADE_TARGETS="handoff
RUN=release-8"`` wrote both hand-offs on the same build.

Two release runs came before it on this job. Release-6 (commit 0c6534e) failed the grade's tile
on its record (its cell area and wire length moved more than 2%), and so the grade's top on its
levels check, and two own checks of the grade: the Liberty check, whose views and flat timing
read two extractions, and the top's clock bounds. Release-7 was stopped 27 minutes in, when CI
run ci-011 showed that the top's clock check would still fail two fast skew bounds on the same
tree. Run record grade-1600 003 gives the causes and fixes. The grade's layouts of release-8
equal release-6's.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS, hold at FF
     - drop
     - power at TT
   * - rir_tile
     - SIGNOFF PASS
     - +12.379, +10.124 ps
     - 0.53%
     - 16.18 mW
   * - rir_top-saturated (release 1.2)
     - SIGNOFF PASS
     - +10.344, +11.212 ps
     - 1.41%
     - 227.58 mW
   * - rir_tile_1600
     - SIGNOFF PASS
     - +10.458, +10.692 ps (release-5: +9.660, +7.159)
     - 0.54% of 1.0% (0.58%)
     - 18.62 mW (18.94)
   * - rir_top_1600
     - SIGNOFF PASS (release-5: FAIL)
     - +12.388, +10.136 ps (release-5: +10.589, +11.889)
     - 1.62% of 2.0% (1.65%)
     - 255.48 mW (258.72)

All 49 steps of the run passed (``checks.txt``): both fingerprints, the four sign-offs, the
sixteen own checks of release 1.2, the mask comparison and the DRC windows, and for the grade the
drop-in of both levels, the six checks of each level, flat timing (setup +10.54 ps, hold
+10.70 ps between registers; release-5 +9.74, +7.17), the Liberty check, both Vt reports and the
stage and port correlation of both levels. Both hand-offs passed (``manifest.txt``,
``manifest_1600.txt``).

The threshold stage against sign-off (``stage_correlation_*``): in the tile the stage read
-0.94 to +0.08 ps from sign-off on the ten worst endpoints by either reading and -11.37 to
+0.13 ps over the 950 ends within 30 ps of the worst (median -0.04), with the stage at 10.52 ps
and sign-off at 10.46 ps. At the top the ten worst by either reading lay -5.19 to +0.45 ps from sign-off, -10.94 to
+0.70 ps over 1,689 ends (median -0.11), the stage at 12.51 ps and sign-off at 12.39 ps. The
flow's final report equals sign-off at every port group of both levels within 0.01 ps
(``port_correlation_*``).

.. list-table:: Cells by flavour of the grade after the stage (the project's Vt reports)
   :header-rows: 1

   * - scope
     - RVT
     - LVT
     - SLVT
   * - rir_tile_1600
     - 70.0% (release-5 75.2%)
     - 26.4% (21.8%)
     - 3.5% (2.9%)
   * - rir_top_1600, own cells
     - 91.4% (91.3%)
     - 8.3% (8.4%)
     - 0.3% (0.3%)
   * - the whole renderer
     - 73.7% (77.9%)
     - 23.3%
     - 3.0% (2.5%)

Buffers between the top's inputs and their first gates, release-5 and release-8: polygon
inputs 481 and 393 (at most 8 on one), scan inputs 50 and 41, APB write data 65 and 65. Sign-off
reads the polygon inputs' hold at +34.0 and +27.5 ps, their setup at +12.90 and +12.68 ps.

The grade's figures were recorded with ``--record`` (the checks that give them, on the same
layouts): the tile's from release-6's tile, which release-8 repeats byte for byte, and the
top's from release-8. Each level's record check of release-8 compared against the figures before
the top's renewal and passed.
