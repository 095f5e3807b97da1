========================================
 release-10: the sign-off of release 1.4.1
========================================

Run release-10 is one ``make signoff SIGNOFF_FLAGS=--release THREADS=8 RUN=release-10`` on a fresh
clone of commit 53a2c6b with an empty build folder (``RUN`` only names the hand-offs). It rebuilt
release 1.1's tile and top, held both to release 1.1's fingerprint, wrote each level's SPEF and
views of record (``make record``), applied the change ``saturated`` and held the changed top to
release 1.2's fingerprint, wrote the changed top's record, built the 1.6 GHz grade's tile and top,
ran the whole sign-off of rir_tile, rir_top-saturated, rir_tile_1600 and rir_top_1600 with the
release bars, one at a time, every own check of both grades, the power split and cells by origin
of every level, and then wrote both hand-offs and timed each from its own files against the
sign-off runs. It took 205 minutes, and all 58 steps passed (``checks.txt``).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS, hold at FF
     - release-9
   * - rir_tile
     - SIGNOFF PASS
     - +12.379, +10.124 ps
     - the same
   * - rir_top-saturated (release 1.2)
     - SIGNOFF PASS
     - +10.673, +11.212 ps, on the tile's views of record
     - +10.344, +11.212 ps, on the views that the top was built on
   * - rir_tile_1600
     - SIGNOFF PASS
     - +10.435, +10.507 ps
     - +10.435, +10.507 ps
   * - rir_top_1600
     - SIGNOFF PASS
     - +12.194, +7.554 ps
     - +12.194, +7.554 ps

The layouts are release-9's: both fingerprints passed, and no setting of a layout stage changed.
The changed top's setup moved by the tile views alone (the broadcast into u_tile_3/seg_data[43]
now, into u_tile_6/seg_data[7] before), and its figure had been recorded beforehand on
release-9's build (run handoff-002), so the record check compared equal figures.

The SPEF of record equals sign-off's extraction line for line after the header on the tile and
the changed top (``diff`` after the twelve header lines: 0 lines each). The unchanged top's record
has no sign-off run of its own in a release run to compare with. The record's own timing reports, on that extraction with the
layout flow's constraints, are ``record_timing_*.txt``.

Both hand-offs agree with sign-off in every group of paths of both levels, both modes and both
corners (``handoff_timing_1475.txt``, ``handoff_timing_1600.txt``), and the Liberty check passes with
its four listed pins (``liberty.txt``). The manifests are ``handoff_manifest.txt`` and
``handoff_1600_manifest.txt``. The grade's lists the same netlists, Liberty views and LEFs as
release-9's, byte for byte; its SPEFs differ only in the date line and its GDS in their time
stamps, and its resolved constraints are now one file a corner.

The sign-off logs are ``signoff_*.txt`` and the fingerprints ``*-fingerprint.txt``. The layout
pictures are release-9's (runs/release-9), since the layouts are the same.
