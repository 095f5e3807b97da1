N/A   rebuilt      no [[rebuilt]] view is listed
PASS  lock         2 of 2 items passed, 0 s
PASS  size         2 of 2 items passed, 36 s
PASS  structure    7 of 7 items passed, 39 s
PASS  crossings    13 of 13 items passed, 106 s
N/A   antenna      the kit has no antenna rules
PASS  equiv        6 of 6 items passed, 126 s
PASS  bench        14 of 14 items passed, 132 s
PASS  design       14 of 14 items passed, 191 s
PASS  placement    4 of 4 items passed, 250 s
PASS  coverage     3 of 3 items passed, 253 s
PASS  frozen       3 of 3 items passed, 297 s
PASS  grid         7 of 7 items passed, 303 s
PASS  parasitics   3 of 3 items passed, 480 s
PASS  electrical   13 of 13 items passed, 481 s
PASS  slack        36 of 36 items passed, 493 s
PASS  corners      11 of 11 items passed, 495 s
PASS  macros       11 of 11 items passed, 537 s
PASS  gatesim      20 of 20 items passed, 555 s
PASS  rtl          6 of 6 items passed, 580 s
PASS  power        4 of 4 items passed, 617 s
PASS  constrained  19 of 19 items passed, 748 s
PASS  clocks       16 of 16 items passed, 748 s
PASS  exceptions   3 of 3 items passed, 748 s
PASS  sdc          21 of 21 items passed, 748 s
PASS  lvs          7 of 7 items passed, 777 s
PASS  ir           2 of 2 items passed, 1020 s
PASS  routing      6 of 6 items passed, 1062 s
PASS  mutants      2 of 2 items passed, 1780 s
PASS  drc          3 of 3 items passed, 2362 s
PASS  levels       1 of 1 items passed, 0 s
PASS  goals        9 of 9 items passed, 0 s
N/A   faults       no [[fault]] is listed for this run
N/A   record       16 figures were written to runs/signoff.csv, not compared
figures: bench_lanes=2 bench_tile_cycles=18432 synth_cells=15840 die_area_um2=82012 core_area_um2=82012 cell_area_um2=4743 wire_length_um=4.0596e+05 power_mw=227.58 period_ns=0.678 setup_slack_ns=0.010344 hold_slack_ns=0.011212 timed_endpoints=25518 exceptions=16 excepted_endpoints=404 max_delays_ns=0.678 cycles_per_pixel_lane=9
SIGNOFF PASS rir_top-saturated: 30 passed; not applicable: antenna, rebuilt, faults, record
