=================================================
rir_top 006: routed tile views and the sign-off
=================================================

Runs top-006 and top-007 rebuilt the top from synthesis with the routed tile's views and merged
the tile's GDS into the top's GDS. Their layouts are the ones that were signed off. The tile's LEF
did not change, so the outline of record 002 stands (405.0 x 202.5 um).

Clock tree against the tile's latency
=====================================

The routed tile's views give its clock pin a load of 6.8 fF and a latency from pin to registers of
233 to 288 ps at SS and 125 to 150 ps at FF. The tree builder balances the tiles by that latency,
so the tiles' clock pins now arrive about 300 ps ahead of the top's registers (233 ps against
531 ps after the tree in top-006), and the mean arrival at the top's registers is 449 ps at SS.
The placed timing, with ideal clocks, read -119.9 ps because the tile's clock-to-output now
carries its own tree. The figure means nothing before the tree, and the slew misses of record 004
at the tile pins are gone.

The deep tree brought one real miss. The enable of the clock gate u_front.u_sorter.u_class_gate
comes from u_front.u_input.read_slot through eight levels of logic (about 440 ps at SS), and the
gate itself is clocked about 200 ps ahead of the leaf registers that launch it. Global routing
read -17.6 ps (top-006) and -24.8 ps (top-007) on that one endpoint. The repair on the routed
wires closed it both times. In top-007 the routed repair is the team's hook with the tile's
repair settings, in place of a hook of our own.

.. list-table::
   :header-rows: 1

   * - stage (top-007)
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - overflow
   * - after the tree
     - -1.3
     - +7.5
     -
   * - global route
     - -24.8
     - +9.7
     - 117 tracks, at most 2 a gcell edge
   * - routed, extracted
     - +17.0
     - +9.1
     - 0 router violations, 0 open nets

Stage times on 8 threads were 12 s for the floorplan, 62 s for placement, 63 s for the tree,
74 s for global routing, 40 s for detailed routing with its repair, 3 s for fillers and 47 s for
the final reports and the GDS merge.

Sign-off
========

The whole run took 55 minutes on 8 threads, most of it in DRC on 173 of the die's 861
windows::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  levels       0 of 1 items passed
         fail rir_tile: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL rir_top (not signed off): 25 passed; failed: equiv, rtl, structure, levels, record

.. list-table::
   :header-rows: 1

   * - check
     - cause
     - fix
   * - structure
     - apb_paddr[1:0] are never read
     - listed under [[allow]], since the interface specification ignores them
   * - equiv, rtl
     - the scan chains drive the tiles' scan_in pins, which the RTL ties low
     - the [[inserted]] entry holds those pins at 0 with scan_en, which is true in functional
       mode, where the tiles read them only while scan_en is high
   * - levels
     - the configuration pointed at no tile run
     - the tile's macro entry names the report of the tile's own run, and the GDS that that run
       judged
   * - record
     - the run was not made with --record
     - a second whole run with --record
   * - ir (passed, but too low)
     - each tile counted 0 mW, so the drop read 1.10% with 98.6 mW in all
     - the tile's report gives each tile its own 16.0 mW: 226.8 mW in all, 1.39% on VDD

The first four were rerun alone on the same layout and passed (structure, equiv, rtl, power, ir,
lvs and levels). The tile's GDS had been streamed again after our merge with new timestamps
only, so the top was merged again from the file that the tile's run judged. The flow is
deterministic, and the DEF came out the same. A second whole run with --record then passed
(58 minutes)::

   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS rir_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +17.0 ps
   * - hold slack, FF
     - +10.4 ps
   * - clock latency and skew, clk, SS
     - 449 ps mean arrival, 46.5 ps skew, 18.6 ps at the port registers
   * - static drop with the tiles' power
     - 1.39% (9.8 mV) on VDD, limit 1.5%
   * - power
     - 226.8 mW, of which 128.2 mW in the eight tiles and 92.4 mW in the thirteen SRAMs (their
       Liberty figure with the specified 3 mW added to each)
   * - DRC, router violations
     - 0 and 0 (76,071 markers in the 13 rules that stock blocks also break)
   * - tile cycles, lanes
     - 18,432 and 2

What went unchecked
===================

DRC ran on a fifth of the windows, as the command does at this size. Paths into and out of the
tiles are timed by the tile's Liberty views, not flat, and paths through the SRAMs rest on their
typical-only view with a 10% derate, so those figures are estimates. The drop leaves out current
density, which the kit does not limit. The Vt mix of the top was not counted in these runs.
