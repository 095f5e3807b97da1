================================================
 release-5: the clean sign-off of release 1.3
================================================

Run release-5 is one ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a fresh clone of commit
0081586 with an empty build folder. It rebuilt release 1.1's tile and top, held both to release
1.1's fingerprint (``make check-base``), applied the change ``saturated`` and held the changed top
to release 1.2's fingerprint (``make check-change``), both passing, then built the 1.6 GHz grade's
tile and top from the grade's copy of the project, ran the whole sign-off of rir_tile,
rir_top-saturated, rir_tile_1600 and rir_top_1600 with the release bars, one at a time, and every
own check of both grades. It took 104.8 minutes on 8 threads, the first 32 of them beside CI run
ci-008 at low priority. ``make handoff RUN=release-5`` and ``make grade-run GRADE=1600
GRADE_TARGETS="handoff RUN=release-5"`` wrote both hand-offs on the same build. In it the abstract
of release 1.2's changed top equals release 1.1's top abstract byte for byte (``cmp``), so the
hand-off of release 1.2 now carries the change's own LEF.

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
     - +9.660, +7.159 ps
     - 0.58% of 1.0%
     - 18.94 mW
   * - rir_top_1600
     - SIGNOFF FAIL: bench, coverage, mutants, gatesim, record
     - +10.589, +11.889 ps
     - 1.65% of 2.0%
     - 258.72 mW

Every own check passed: the sixteen of release 1.2 (the six of each level, the top's on the
changed layout, flat timing, the Liberty check and both Vt reports), the mask comparison and the
DRC windows, and for the grade the drop-in of both levels, the six checks of each level, flat
timing (setup +9.74 ps, hold +7.17 ps between registers), the Liberty check and both Vt reports.

rir_top_1600 failed on two causes. The locked bench of revision 0x02 fails its clear_race run at
625 ps, which takes coverage, mutation testing and the gate-level runs with it. The run is listed
in tb/pending, and ``--release`` lets nothing listed pass. The RTL is release 1.2's, and the bench
fails on it only for the ratio of the clocks (runs/grade-1600/clear_race.txt). The record check
found one figure, cycles_per_pixel_lane, that the record runs of the grade had not written, since
they left out the goals; commit 15b4f83 adds it from a ``--record --only bench,goals`` run on the
same layout, and changes nothing else.

.. list-table:: Cells by flavour of the grade (the project's Vt reports)
   :header-rows: 1

   * - scope
     - routed, before the threshold stage
     - after the threshold stage
   * - rir_tile_1600
     - RVT 40.2%, LVT 54.4%, SLVT 5.4% (22,996 cells)
     - RVT 75.2%, LVT 21.8%, SLVT 2.9%
   * - rir_top_1600, own cells
     - RVT 64.3%, LVT 35.2%, SLVT 0.5% (37,257 cells)
     - RVT 91.3%, LVT 8.4%, SLVT 0.3%
   * - the whole renderer
     -
     - RVT 77.9%, LVT 19.6%, SLVT 2.5% (221,225 cells)

Synthesized cells: rir_tile_1600 16,561 (release 1.2's tile 16,513) and rir_top_1600 15,845 by
the project's count, 16,042 by the sign-off's (release 1.2's top 15,840). No RTL changed for the
grade. The excerpts beside this record are the script's output (checks.txt), the grade's two
sign-off reports, the fingerprint, drop-in, flat timing, Liberty and Vt report outputs, and the
heads of both hand-off manifests.
