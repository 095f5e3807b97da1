===============================================================
 grade-1600 003: port budgets, the threshold stage and sign-off
===============================================================

Release 1.3 closed the grade's top with the flow and sign-off reading different timing. The
flow's routed report read -4.0 ps where sign-off read +10.59 ps after the threshold stage, the
stage read the top 8 ps above sign-off on the broadcast, and the polygon inputs carried up to
eight hold buffers each while sign-off found 34 ps of hold on them. These runs found the causes
and fixed them in the grade's flow. The tables in ``003/`` are the outputs of
``scripts/port_correlation.py`` and ``scripts/stage_correlation.py`` for the runs named in their
file names. Setup is at SS and hold at FF, in ps.

Causes
======

Three things were found, each by timing the same layout in two ways and changing one input at a
time.

- The port budgets count from a register at the mean clock arrival. The tree step chose it on
  placement estimates, and ORFS's stage SDC files (``4_cts.sdc`` onwards) carried that choice
  through global and detailed routing. On the top of release-5 the register,
  ``u_sum.low_half[19]``, lay on the mean on placement estimates, 12.0 ps before it at SS and
  5.6 ps at FF on global routes, and 15 ps and 5.6 ps before it on the final layout. So the
  repairs read every input 5.6 ps short of hold and 15 ps long on setup. Choosing the register
  for both corners at once, as a session with both loaded does, costs far less: 0.7 ps at the
  top, 2.1 ps in the tile.
- The tree step's estimate read the inputs' hold far short of the routed result. On the
  release-5 tree, with the four hold buffers that the tree step put on poly_data[25] taken out
  again, it read -58.7 ps at SS and -37.5 ps at FF. After those four buffers the global routes
  read +77.8 and +29.2 ps, and the final layout +83.9 and +34.2 ps, so the tree step padded
  each polygon input by one buffer or more beyond what sign-off needs.
- The router's own extraction is not sign-off's. On release-5's final top, with the same rules
  and cut resistances, openroad's extraction gave sign-off's SPEF exactly (worst ends 10.59,
  11.62, 12.28 ps both ways), while the router's timer on its own extraction read those ends
  18.47, 18.27 and 17.37 ps, and others up to 20.6 ps below sign-off. With sign-off's SPEF the
  router's timer agreed with sign-off within 0.2 ps on the worst ends (median -0.09 ps over
  1,299 ends under 40 ps). The stage's error was the parasitics, not its timer or the tile's
  views.

Attempts at the input buffers
=============================

.. list-table::
   :header-rows: 1

   * - run
     - change
     - polygon inputs: buffers, most on one, setup, hold
     - scan inputs: buffers, most, hold
     - level setup / hold
   * - release-5 (1.3)
     - none
     - 481, 8, +12.90, +33.98 (sign-off)
     - 50, 7, +20.27 (sign-off)
     - +10.59 / +11.89 (sign-off)
   * - top1600-006
     - repairs read the constraints again on global-route and routed wires
     - 374, 7, +24.89, +32.03
     - 41, 6, not read
     - +9.8 / +9.7 (final report, both corners in one session)
   * - top1600-007
     - as 006, and the tree step leaves the inputs' hold to the repair on global routes
     - 422, 8, +16.34, +37.70
     - 54, 7, not read
     - +10.0 / +10.3
   * - top1600-008
     - as 006, and the hold buffer next to each input's first gate taken out on global routes
       where every corner keeps 11 ps without it (66 taken out)
     - 352, 7, +17.00, +15.93
     - 45, 7, +16.07
     - +7.0 / +8.5; sign-off failed min_period at the tiles' clock pins (below)
   * - top1600-009
     - as 008, on tile views written from sign-off's extraction (49 taken out)
     - 383, 8, +8.53, +21.89 (sign-off equal)
     - 46, 7, +21.46 (sign-off equal)
     - +8.53 / +11.21 (sign-off, ``--only slack``)

Run 007 put in more buffers, not fewer, because the repair on global routes reads the inputs'
hold 3 to 8 ps below the final layout and added its buffers on top of a tree step that had
already spent its budget elsewhere, and the tree step's setup fell to -51.9 ps on pix_ready.
It was dropped. Run 008's trim is the one kept. The scan inputs' hold in 006 and 007 was
reported over one clock only, a fault of the first port report that was fixed before 008.

In run 008 sign-off failed min_period at all eight tile clock pins by 4.08 ps. The tile's
Liberty view gave a minimum period of 629.08 ps at SS, written from the router's extraction on
a tile that sign-off read at +9.9 ps. A level with the threshold stage now writes its views from
the final report's SPEF, and the tile's minimum period became 615.09 ps.

Release-6 (commit 0c6534e) then failed three things at the grade. The tile's record check
failed because its cell area (3,754 to 3,665 um2) and wire length (101,081 to 98,205 um) moved
more than 2%; the figures were recorded from that run's tile, whose layout release-7 repeats.
The Liberty check found 1,698 tile pins 2 to 4.6 ps more optimistic in the views than in flat
timing, because the views now came from sign-off's extraction and the check's flat timing from
the router's. And the top's clock check failed four bounds. A level with the threshold stage
therefore takes the final report's SPEF as its own SPEF, so that its views, the clock and
Liberty checks and the hand-off read one extraction, sign-off's. On run top1600-009 the Liberty
check then passed, and the clock check still failed four bounds set from release-5's tree: the
slow register maximum 532.0 ps (bound 527), the SRAM maximum 548.3 ps (533), the slow offset
between the top's and the tiles' registers 11.0 ps (10) and the fast register maximum 291.3 ps
(290). Release-5's tree read 510.4 ps on the same extraction, so the later tree is real, not a
reading: top1600-009's tree was built on tile views from sign-off's extraction and clocks the
tile pins later. Timing closes on it, and the four bounds were re-based on it with that reason
(register maxima 3% and 5% above, the offset at 15 ps, an eighth of the 125 ps that the port
budgets leave for uncertainty and skew).

The polygon inputs keep 383 buffers. Each keeps the fewest that hold at every corner allows on
the global routes, where hold reads 3 to 8 ps below the final layout, so sign-off finds
+21.9 ps against the 11 ps margin.

Port paths against sign-off
===========================

Before (``003/ports_release-5.txt``, release-5's final top timed with the constraints that the
flow's stage files carried), the inputs read 15.4 ps long on setup and 5.7 ps short on hold::

  pix_ready    input      1       1    1      33.99    18.55 +15.44     18.25    23.91  -5.66
  poly_data    input     64     481    8      28.33    12.90 +15.43     28.32    33.98  -5.66
  largest difference 15.44 ps (pix_ready, setup) over 36 readings, limit 2 ps

After (``003/ports_top1600-009.txt``, the final report one corner a session)::

  pix_ready    input      1       1    1       9.51     9.51  -0.00     21.58    21.58  +0.00
  poly_data    input     64     383    8       8.53     8.53  -0.00     21.89    21.89  -0.00
  largest difference 0.00 ps (poly_valid, hold) over 36 readings, limit 2 ps

The tile (``003/ports_tile1600-005.txt``) agrees within 0.01 ps. The same report with both
corners in one session read the tile's inputs 2.1 ps off at SS, past the 2 ps limit, which is
why the final report takes one corner a session. The comparison fails as it should on a port
file whose polygon hold was moved by 3 ps (largest difference 2.96 ps, exit 1).

Stage margins
=============

With sign-off's parasitics the stage read each level's worst endpoints as follows
(``003/stage_tile1600-004.txt``, ``003/stage_top1600-009.txt``, margin 10 ps in both runs):

.. list-table::
   :header-rows: 1

   * - level
     - stage minus sign-off, ten worst by either reading
     - over all ends within 30 ps
     - margin
   * - tile (tile1600-004)
     - -0.17 to +0.11 ps
     - -11.37 to +0.13 ps, median -0.03 (954 ends)
     - 10 + 0.11, so 10.5 ps
   * - top (top1600-009)
     - -7.52 to +2.03 ps; above +0.6 ps only the input paths (edge_data[0] +2.03,
       the output gate's enable from pix_ready +1.93) and read_pointer[1] +1.02
     - -12.05 to +2.13 ps, median -0.11 (1,421 ends)
     - 10 + 2.03, so 12.5 ps

Where the stage reads low, it keeps more slack than needed, which costs only LVT cells. The
top's input paths read up to 2 ps high because the stage times the routed database before
the final stage's metal and takes the reference register of its own session. Each margin
is 10 ps, the setup that sign-off keeps at both grades, and the most that the stage read above
sign-off on the twenty listed endpoints of its level.

Not done
========

- The repairs still run with both corners loaded, so they choose one reference register for
  both. That costs 0.7 ps at the top and 2.1 ps in the tile, against the 12 ps of the stale
  choice that is fixed.
- The tree step's hold repair still pads the inputs on its estimate. Run 007 shows that leaving
  the inputs to the repair on global routes is worse, and the trim takes out one buffer at most
  per input.
- The 1.475 GHz flow is unchanged, so release 1.2's inputs carry the tree step's padding
  (release-5's top: 434 buffers on the polygon inputs, 6 to 9 each, and 51 on the scan inputs).
