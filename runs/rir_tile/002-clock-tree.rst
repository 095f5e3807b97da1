==================================================
rir_tile 002: clock tree and the price of repair
==================================================

Runs tile-002 and tile-003 took the placed tile of run 001 through the clock tree and the repair
behind it (``make cts DESIGN=rir_tile``, 8 threads). The tree is built from RVT buffers
(BUFx4, BUFx8, BUFx12f) with the skew held to 20 ps and a sink slew of 55 ps, clock wires are
estimated as M5, and the constraints are read again once the tree stands, so the port budgets
count from its mean arrival. Hold is repaired at the fast corner with 6 ps over the 8 ps hold
uncertainty.

Cause
=====

The tree itself came out well: 3,916 sinks behind 318 buffers and the 42 clock gates, a latency of
250 to 263 ps and 12 ps of skew by the tree builder's count. Yet setup after repair was 8 ps worse
than at placement (-31.0 ps against -22.7 ps). The worst path is still the stage 6 to 7 squarer
tree, six full adders deep, and the clock now costs it about 40 ps: its launch register sits
behind the stage-6 clock gate and its capture register behind the stage-7 one, so the two clock
paths part after three buffers, and the 5% derates on 250 ps of latency are only partly given
back by the common path (13.7 ps).

::

   clkbuf_leaf_10_clk/Y  151.2   g_stage_gate[6].u_gate.u_icg/GCLK  188.1   ...folded[11]/CLK  263.6
   clkbuf_leaf_12_clk/Y  805.0   g_stage_gate[7].u_gate.u_icg/GCLK  832.6   ...stage7_sum[17]/CLK  901.3
   clock reconvergence pessimism  13.7     slack  -31.0

The repair stopped on its own price of area, not for lack of room (35% of the core free). It
reported a miss over 4% of the period, which it does not try to close in the clock tree.

Fix
===

The repair's price of area was lowered (area per period 20, ends within reach closed as well),
which is a setting of the router and stands in ``tools/``. The tile has room, and every ps of
this path is worth more than a few percent of cell area. A trial that also opened SLVT to the
repair met timing after the tree (+6.5 ps) but left 33% of the cells SLVT, over the 32% cap, so
SLVT stays out of the layout, and the tile is RVT and LVT only.

.. list-table::
   :header-rows: 1

   * - step
     - setup SS (ps)
     - TNS (ps)
     - hold FF (ps)
     - hold buffers
   * - placement (run 001, ideal clock)
     - -22.7
     - -174.2
     -
     -
   * - tree, stock price of repair
     - -31.0
     - -1447.2
     - +2.9
     - 927
   * - tree, area per period 20
     - -12.9
     - -53.8
     - +6.3
     - 914
   * - same, with SLVT open to repair (trial only)
     - +6.5
     - 0.0
     - +7.7
     - 1433
   * - global route, area per period 20
     - -7.1
     - -37.8
     - +8.8
     - 296 more

Setup and hold here are estimates on placement and global-route wires, with both corners
loaded. The repair added 1,668 buffers behind the tree, and the core went from 71% to 75% full.

Unchecked
=========

Clock slew and the skew of the port registers were only judged at sign-off (run 003). The
squarer path meets only through repair; it remains the first place to move logic.
