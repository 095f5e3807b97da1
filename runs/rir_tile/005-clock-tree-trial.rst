============================================
 rir_tile 005: a shallower clock tree trial
============================================

The tile's tree reaches its registers 232 to 247 ps after the clock pin at SS, and the top
balances its own registers to that, so every path between a tile and the top carries the 5%
derates on about 430 ps that the two levels do not share. Run tile-005 tried to cut that depth.
It rebuilt the tile of run tile-004 from the floorplan in a build folder of its own, with one
change set in the tree step and nothing else changed. The figures come from ``make check-clock``
on each final database (midpoint of early and late arrival, one corner a session) and from the
routed timing report.

Cause
=====

The check's walk of tile-004 showed that cells, not wires, set the delay. Each tree cell costs 31
to 41 ps at SS, and on the latest path the cells add 217 ps while the wires inside the tree add
15 ps. The top of the tree hardly branches (the root drives two cells, the next level six), every
one of the 42 clock gates (ICGx1, fixed by the RTL wrapper) drives a single buffer, and the 233
leaf drivers carry 16.8 sinks on average at a sink slew of 26 ps, well under the 55 ps bound.

Trial
=====

Three changes went into one run: LVT clock buffers without BUFx4 (BUFx8, BUFx12f and BUFx16f,
with a BUFx16f root), leaf clusters of up to 30 sinks, and the tree builder's option to copy clock
gates down to their clusters.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-004 (kept)
     - tile-005 (trial)
   * - register insertion at SS (min / mean / max, ps)
     - 231.5 / 237.6 / 247.2
     - 209.7 / 214.9 / 223.8
   * - register skew at SS (ps)
     - 15.6
     - 14.1
   * - register insertion at FF (min / mean / max, ps)
     - 121.2 / 125.0 / 130.2
     - 120.4 / 124.8 / 131.0
   * - tree buffers, clock gates, leaf drivers
     - 318, 42, 247
     - 316, 42, 250
   * - repair buffers, hold buffers after the tree
     - 1,668, 914
     - 884, 819
   * - setup WNS after the tree, at global route, routed (ps)
     - -12.9, -7.1, +8.2
     - -11.7, -4.3, +7.8
   * - hold WNS routed (ps)
     - +7.6
     - +3.5

The tree builder copied no clock gate and the leaves did not grow (their span, not the count,
bounds them), so the depth stayed at seven cells. The LVT buffers took 23 ps off the SS insertion
and nothing at FF. Routed setup came back 0.4 ps lower and hold 4.1 ps lower.

Result
======

The trial gave back slack at both checks, so it was not kept and the top was not rebuilt on it.
The tile keeps the tree of tile-004. Of the causes above, the clock gates' fixed size is the one
left: a larger gate that drives its leaves directly would remove a cell from the path of 89% of
the registers, but the gate cell is chosen in the RTL wrapper, which stays frozen.
