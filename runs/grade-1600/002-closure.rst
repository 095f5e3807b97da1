==============================================
 grade-1600 002: closing the top at 625 ps
==============================================

The tile closed on its first full run (tile1600-002). The top took four more runs, each started
from the sign-off report of the one before. The figures are setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow's routed report
     - sign-off
   * - top1600-002
     - no new SLVT in the layout's repairs, threshold stage at 6 ps
     - +6.5 / +4.5 ps
     - -107.2 ps (scan link into u_output.credit_return/SI), -28.7 ps (scan_in[2] into
       edge_data[2]/SI), -2.0 ps (broadcast into u_tile_6); spare distance 60.0 um; drop 1.648%,
       258.4 mW
   * - top1600-003
     - spare radius 55 to 50 um
     - +13.5 / +4.4 ps
     - not run (spare check: 23 groups, farthest cell 48.0 um)
   * - top1600-004
     - scan links timed at the core period in the layout flow
     - -4.0 / +10.0 ps
     - --only slack: -2.6 ps on 13 ends (poly_data into edge_data, scan_in[3] into a held SI)
   * - top1600-005
     - threshold stage speeds paths under 15 ps before the swap-back
     - -4.0 / +10.0 ps before the stage; the stage's timer +15.0 / +12.8 ps after it
     - +10.59 / +11.89 ps

Scan links in functional mode
=============================

Sign-off times a flop's scan input in functional mode at the core period, since the SDFH cell's
SI check does not depend on scan_en. The 1.475 GHz layout flow timed the scan links over seven
periods, so that placement would not chase wires that only shift, and at 678 ps every link still
met one period. At 625 ps one link ran from the feeder across the spine to u_output.credit_return
through ten buffers (1.09 ns of arrival) and missed by 107 ps, and scan_in[2] reached its first
flop through eight hold buffers and missed by 28.7 ps::

  Startpoint: u_feeder.quiet[0]$_DFFE_PP_
  Endpoint: u_output.credit_return$_DFF_P_
                                       -0.1072   slack (VIOLATED)

The grade's layout constraints now time the links at the core period and keep the seven periods
only for the paths from the test pins.

Port inputs padded for hold
===========================

With the links single-cycle, the polygon inputs and one scan input missed by up to 2.6 ps in
sign-off. Each carries five to eight hold buffers, put in by the flow's repairs, while sign-off
finds their hold at FF met by 41 ps::

  slack  max  setup  poly_data[25] -> u_front.u_input.edge_data[25]$_DFF_P_/D   -0.0023 ns (SS)
  slack  min  hold   poly_data[25] -> u_front.u_input.edge_data[25]$_DFF_P_/D   +0.0412 ns (FF)

The port budgets count from a register at the mean clock arrival. Sign-off chooses it one corner
at a time, while the flow's repairs, with both corners loaded, choose one register for both, and
at FF that register makes the inputs' hold look tighter than sign-off finds it. The threshold
stage times one corner a session, as sign-off does. It now first takes the cell with the longest
stage delay on each path under the margin one flavour faster (RVT to LVT, LVT to SLVT), under
a 30% SLVT cap, and only then swaps the rest back. On top1600-005 it took 94 steps from -1.44 to
+15.00 ps on its own timer, and then 10,207 cells back towards RVT (own cells 64.3% to 91.3% RVT,
SLVT 0.5% to 0.3%). Hold at FF read +12.79 ps before and after. The flow's routed report, taken
before the stage, still shows -4.0 ps there.

Margins of the threshold stage
==============================

Against sign-off, the stage's own timer read the tile 1.7 ps low (+8.0 against +9.66 ps) and the
top's broadcast into the tiles 8 ps high (+6.0 against -2.0 ps on top1600-002), so the top keeps
15 ps in the stage and the tile 8 ps. Sign-off then read +10.59 ps at the top.

Clock trees
===========

The top's tree of top1600-005 clocks its registers at 461.5 to 511.8 ps at SS, and the tiles'
pins 28 ps later than top1600-002's tree did; the tiles' own trees take 217 to 244 ps from pin
to register, 15 ps more on the mean than release 1.1's tile. Timing closes on these trees. The
grade's clock bounds are re-based on its own runs (register maximum 527 ps, chip register skew
60 ps against a read of 56.4 ps), each with its reason in the grade's copy of the bounds.
