=========================
Boatbill-RIR integration
=========================

These notes are for the chip team that places four renderers between the pattern-database
decompressor and the die-to-database comparator. The ports and protocols are in the interface
specification, and the reasons behind the numbers are in the specification.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - GDS
     - the renderer with the eight tile layouts merged
   * - LEF
     - the renderer's abstract, and the tile's for reference
   * - Liberty
     - SS (0.63 V, 100 C) and FF, each written from a session with that corner alone
   * - netlist, SPEF, SDC
     - the routed netlist, its parasitics, and the SDC of each mode

Figures that rest on the fakeram_256x64 abstract and its typical-only timing view are estimates
until a real SRAM replaces it.

Clocks and resets
=================

clk and pclk are asynchronous to each other, so the chip may run them from any sources. In shift
mode both run at 200 MHz, and scan_en and test_mode are held at 1.

The decompressor's and the comparator's links should be reset with rst_n. After a core reset the
renderer starts a new tile with the first polygon word it takes, and a comparator that was not
reset finds the next tile boundary by pix_last. poly_ready and pix_valid are low while the core is
in reset. The APB master should be reset with presetn, and the renderer refuses kernel writes
after presetn until any running load has finished (they complete with pslverr).

Port timing
===========

The budgets below are counted from the mean clock arrival at the renderer's port registers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - budget (func)
     - note
   * - poly_valid, poly_data, poly_ready
     - 270 ps in and out
     - west edge
   * - pix_valid, pix_data, pix_last, pix_ready
     - 305 ps in and out
     - east edge. pix_ready drives the output register's load enable directly, so the
       comparator must meet the input budget on it exactly like on a data input.
   * - apb_*
     - 5 ns in and out
     - north edge, pclk domain

Routing and power
=================

The renderer uses M1 to M7. A third of the M7 tracks over the whole outline is left free for the
chip's own image streams, as evenly spread blockages of whole tracks in the renderer's LEF, one
between each pair of neighbouring supply straps.

The renderer's supply pins are its M7 straps, 0.544 um wide, which run over the whole height of
the outline. VDD and VSS straps each repeat every 10.8 um, and each crosses the tiles over one of
the tile's own M5 straps of the same net. The chip's M8 grid must feed every M7 strap at least
every 20 um along its length. The renderer's sign-off configuration lists these feed points (ten
a strap), and they are the points at which the renderer's static drop of at most 1.5% was
analyzed, so a sparser feed does not hold that figure. Each tile's drop of at most 1.5% comes on
top, so the renderer keeps the 3% limit as a whole.
