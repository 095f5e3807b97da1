==============================================
 release-4: the clean sign-off of release 1.2
==============================================

Run release-4 is one ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` on a fresh clone of commit
151a7d6 with an empty build folder. It rebuilt release 1.1's tile and top from synthesis to GDS,
held both to release 1.1's fingerprint (``make check-base``, passed), applied the change
``saturated`` to the top (447 s), ran the whole sign-off of rir_tile and then of the change's
configuration rir_top-saturated with the release bars, and then every one of the project's own
checks on the changed top, the mask comparison and the DRC windows. It took 56 minutes on
8 threads. ``make handoff RUN=release-4`` on the same build wrote the hand-off in 19 s, from
commit bc2245f, which hands off the level's own LEF for a changed level (the abstract written
from the change's database lacked its pin shapes) and changes nothing else.

Both configurations gave SIGNOFF PASS with the release bars (nothing pending, the record met),
and every own check passed: the six checks of each level (the top's on the changed layout), flat timing, the Liberty check, both Vt reports, the base fingerprint, the mask comparison and the DRC windows, nineteen in all. The tile repeats release-3 figure for figure, and the change
repeats run saturated-7 (the same patch, the same final DEF).

.. list-table::
   :header-rows: 1

   * - figure
     - rir_tile
     - rir_top-saturated (release 1.2)
     - release 1.1 (tile, top)
   * - setup WNS at SS, hold WNS at FF
     - +12.379 ps, +10.124 ps
     - +10.344 ps, +11.212 ps
     - +12.379, +10.124 ps; +11.054, +11.338 ps
   * - static drop, VDD
     - 0.53%
     - 1.41% (1.4084%, 9.86 mV)
     - 0.53%; 1.41% (1.4084%)
   * - power at TT, workload
     - 16.18 mW
     - 227.58 mW
     - 16.18, 227.56 mW
   * - synthesized cells, cell area
     - 16,513, 3,510.8 um2
     - 15,840 (the change's RTL), 4,743.0 um2 (no cell added)
     - 16,513; 15,796, 4,743.0 um2
   * - the change
     -
     - 35 spares used, 70 nets rerouted, cells added/removed 6/6 (the renamed flops), moved 0
     -
   * - RVT share of cells, SLVT
     - 49.6%, 0
     - 73.2% own, 53.6% with the tiles; 0
     - the same
   * - clock insertion at SS, registers
     - 222.3 to 249.5 ps
     - clk 436.9 to 469.4 ps (skew 32.5 ps), pclk 184.0 to 223.4 ps
     - 222.3 to 249.5; 436.3 to 468.3 ps
   * - flat timing between registers
     -
     - setup +10.23 ps, hold +10.16 ps
     - +10.54, +10.16 ps

The setup margin at the top falls by 0.7 ps, on the same path as in release 1.1: the broadcast's
last stage u_broadcast.data_stage[2][7] into u_tile_6/seg_data[7]. In the flow's report its launch
clock arrives 1.0 ps later, because two of the change's flops load clk leaves, and one rerouted
neighbour adds 0.4 fF to rebuffer2548's net (11.1 to 10.3 ps there). The flat figure falls by the
same path (10.54 to 10.23 ps). Inside the top, lane 0's intensity bits fall from 43.8 to 13.1 ps,
because the change loads the OR of lane 0's clamp (run record runs/eco/saturated.rst). Hold falls
by 0.13 ps.

The excerpts beside this record are cut from the run's logs: ``signoff.txt`` (verdicts),
``checks.txt`` (own checks), ``base_check.txt`` (fingerprint), ``eco.json`` (the change),
``masks.txt`` (layers against release 1.1), ``drc_windows.txt`` (the sign-off's DRC sample under
the rerouted wiring), ``flat_timing.txt``, ``vt_rir_tile.txt``, ``vt_rir_top.txt`` and
``manifest.txt`` (hand-off manifest without the file table).

Not checked in this run: DRC ran on 173 of the top's 861 windows; the change's rerouted wiring
crosses 79 windows, of which the run drew 48 and found clean. The Liberty check passed with two
listed misses. The SRAM figures rest on its typical-only view.
