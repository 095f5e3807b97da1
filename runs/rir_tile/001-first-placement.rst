================================
rir_tile 001: first placement
================================

Run tile-001 took the whole tile RTL through synthesis, floorplan, scan swap and stitch, and
placement at 678 ps, from commit b732642 (``make place DESIGN=rir_tile``, 8 threads; the same
figures came out at 4 threads).

Size and LANES
==============

The first synthesis gave 16,513 cells: 3,916 flops, 42 clock gates and 12,554 logic cells, 2,757 um2,
70% RVT and 30% LVT. That is well under the plan's estimate of about 38,000 cells. LANES was kept at
2, the larger of the two values that the schedule allows (a tile at one lane would be about half the
size and would halve the throughput), so 2 is the value nearest the estimate. The estimate was too
high because the Booth products stay in carry-save form across the pipeline registers and the
squarer and weight multiplier are built from the same compressors. The specification now states the
measured size. Nothing was added to reach the estimate.

Placement
=========

The core came out at 66.85 x 66.96 um (248 rows, an even count, so the mirrored copies keep their
rail order) at 68.0% utilization with the flops counted at their scan size. After placement and
repair the tile holds 17,774 cells and 746 taps, 70.8% utilization, 51% RVT and 49% LVT, no SLVT.

::

   wns -22.7
   tns -174.2
   Design area 3169 um^2 71% utilization.

.. list-table::
   :header-rows: 1

   * - path
     - RTL stage
     - slack (ps)
   * - u_accumulator.folded to u_magnitude.stage7_sum
     - 6 to 7, squarer carry-save tree, six full adders deep
     - -22.7
   * - segment to u_tree.stage1_sum
     - 0 to 1, Booth products into the adder tree
     - -12.2
   * - u_weight.stage13_sum to weighted
     - 13 to 14, last add of the weight multiply
     - -6.1

The worst slack is 3.3% of the period, inside the 5% that placement is allowed before the clock
tree and repair. Clocks are ideal here, and hold is not repaired yet. The squarer path is the first
place to move logic if the routed tile misses, since stages 9 to 12 only carry the magnitude.
