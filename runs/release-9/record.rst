======================================
 release-9: the sign-off of release 1.4
======================================

Run release-9 is one ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a fresh clone of commit
ef55568 with an empty build folder. It rebuilt release 1.1's tile and top, held both to release
1.1's fingerprint (``make check-base``), applied the change ``saturated`` and held the changed top
to release 1.2's fingerprint (``make check-change``), then built the 1.6 GHz grade's tile and top
with the release 1.4 trees from the grade's copy of the project, ran the whole sign-off of
rir_tile, rir_top-saturated, rir_tile_1600 and rir_top_1600 with the release bars, one at a time,
every own check of both grades, and the power split and cells by origin of every level.
It took 156 minutes, and all 53 steps passed (``checks.txt``), among them both fingerprints, the
four sign-offs, every own check of both grades and the power split and cells by origin of the
four levels. ``make handoff RUN=release-9`` and ``make grade-run GRADE=1600
GRADE_TARGETS="handoff RUN=release-9"`` wrote both hand-offs on the same build.

Two starts came before it. Release-9a (commit 9e85121) was stopped three minutes in, because the
cell origin of the grade's top would have failed on the tile trunk's buffers. Its script went on
to later steps as its flows died and wrote a sign-off folder of the tile; release-9b (commit
630088f), started after it in the same place, found that folder and its tile sign-off refused to
write into it, so it was stopped 49 minutes in, with every flow step and both fingerprints passed.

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
     - +10.435, +10.507 ps (release-8: +10.458, +10.692)
     - 0.74% of 1.0% (0.54%)
     - 17.53 mW (18.62)
   * - rir_top_1600
     - SIGNOFF PASS
     - +12.194, +7.554 ps (release-8: +12.388, +10.136)
     - 1.53% of 2.0% (1.62%)
     - 246.74 mW (255.48)

The grade's final DEFs equal those of runs tile1600-014 and top1600-013 byte for byte (run record
grade-1600 004), whose sign-off figures were recorded before the release, so the record checks
compared equal figures. The sign-off logs are ``signoff_*.txt``, the list of steps ``checks.txt``,
the power split and cells by origin of every level ``power_split_*`` and ``cell_origin_*``, the
clock checks ``*-check-clock.txt``, the threshold stage against sign-off
``stage_correlation_*``, and the layout and clock tree pictures ``*.png``.
