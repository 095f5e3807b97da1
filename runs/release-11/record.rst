=====================================
 release-11: the sign-off of release 1.5
=====================================

Run release-11 is one ``make signoff SIGNOFF_FLAGS=--release THREADS=8 RUN=release-11`` on a fresh
clone of commit da8efb0 with an empty build folder (``RUN`` only names the hand-offs). It rebuilt
release 1.1's tile and top and held both to release 1.1's fingerprint, wrote each level's record,
applied release 1.2's change ``saturated`` and held it to release 1.2's fingerprint, applied
release 1.5's change ``reset-repair`` on that layout and held it to release 1.5's fingerprint,
built the 1.6 GHz grade's tile and top, ran the whole sign-off of rir_tile, rir_top-reset-repair,
rir_tile_1600 and rir_top_1600 with the release bars, one at a time, every own check of both
grades, the power split and cells by origin of every level, wrote both hand-offs and timed each
from its own files against the sign-off runs, and compared the change's masks and drew the DRC
windows over its rerouted wiring. It took 129 minutes, and all 60 steps passed (``checks.txt``).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS, hold at FF
   * - rir_tile
     - SIGNOFF PASS, 28 checks passed
     - +12.379, +10.124 ps
   * - rir_top-reset-repair (release 1.5)
     - SIGNOFF PASS, 31 checks passed
     - +10.666, +11.140 ps, on the tile's views of record
   * - rir_tile_1600
     - SIGNOFF PASS, 29 checks passed
     - +10.435, +10.507 ps
   * - rir_top_1600
     - SIGNOFF PASS, 31 checks passed
     - +11.506, +11.749 ps

Every figure equals the one recorded when each level was signed off alone on commit 69d7164
(runs/signoff.csv; the sign-off's record check compared them). Power at TT is 16.183, 227.59,
17.526 and 246.72 mW. Commits after 69d7164 up to da8efb0 change only documents and run records,
and the three fingerprints passed (``*-fingerprint.txt``).

An earlier run of the same command on commit 749963c (release-11a in the run table) also passed
all 60 steps with the same figures, but its clone did not lie beside the locked limits, so each
sign-off reported the lock check not applicable. This run's clone does, and the lock check passed
at every level.

Both hand-offs agree with sign-off in every group of paths of both levels, both modes and both
corners within 0.5 ps (``handoff_timing_1475.txt``, ``handoff_timing_1600.txt``). The Liberty
check passes with its eight listed misses (``liberty.txt``), and flat timing has no negative slack
(``flat_timing.txt``). The manifests are ``handoff_manifest.txt`` and
``handoff_1600_manifest.txt``; both name commit da8efb0 with a clean tree. The sign-off logs are
``signoff_*.txt``. The layout pictures are those of runs/release-1.5, since the layouts are the
same by the fingerprints.
