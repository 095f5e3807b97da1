==============================
rir_top 001: first placement
==============================

Run top-001 placed the whole top at 678 ps with the eight tiles as macros, using the placed tile's
abstract views of run tile-001, from commit b732642 (``make place DESIGN=rir_top``, 8 threads).

Size and outline
================

Synthesis gave 15,958 cells of the top's own logic: 5,157 flops, 209 clock gates and 10,591 logic
cells, 87% RVT. The plan expected about 30,000. The bin sorter's page tables and the rasterizer's
row accumulator are flops, but the coverage logic needs only a partial product at the two ends of a
span, which keeps it small.

With the tile at 69.0 x 69.1 um the floorplan script derived the outline from the plan's formula:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - tile side T
     - 69.012 x 69.120 um
   * - channels between tiles
     - 9.612 um
   * - strips S (west + east)
     - 69.876 um (57.456 + 12.420)
   * - spine P = 15 + S/2
     - 49.140 um
   * - outline
     - 374.760 x 187.380 um, 2:1
   * - M7 reservation
     - 69 bands of 28 tracks, 33.0% of the width

The spine is 26.5% full, the west strip 11.7% and the east strip 4.6%, because the top came out at half
its estimate. The outline is not frozen yet, so it follows the tile when the tile grows.

Placement
=========

The first attempt read -1101 ps because the layout SDC left scan_en free and timed the shift paths at
678 ps. They run at 5 ns, so the layout SDC now counts them over seven core periods, and the sign-off
modes time them at their real period. The second reading showed -519 ps on scan_out in func mode
with the first chain order, which ran the chains across the die. The chains now run east along the
spine and back, picking up each tile's four chains on the way. Soft blockages keep logic out of the
tile channels, and an APB region holds the pclk logic and the clk-side capture registers of the
kernel-write crossing.

::

   wns 32.0
   tns 0.0
   Design area 51345 um^2 73% utilization.

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack (ps)
     - path
   * - rasterizer
     - +32.0
     - coverage product fanned out to 72 pixels, 4:1 select, 9-bit add and clamp
   * - sum
     - +38.0
     - 12-level carry chain into the low carry register
   * - bin sorter
     - +42.6
     - input port count to the last-bin class, 14 levels
   * - broadcast
     - +61.9
     - one last-stage register drives all eight tiles over about 300 um
   * - feeder
     - +66.6
     - SRAM read (240 ps with derate), bank select and rotation
   * - pix_ready
     - +100.8
     - into the output register's load enable

Hold reads +19.8 ps with ideal clocks. The early sign-off run passed every item that it judges once
the tile had a typical view, which the views stage did not yet write.
