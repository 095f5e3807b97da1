=========================
Boatbill-RIR integration
=========================

These notes are for the chip team that places four renderers between the pattern-database
decompressor and the die-to-database comparator. Each renderer is one hard block (rir_top) of
405.0 x 202.5 um, with its eight convolution tiles and thirteen SRAMs inside. The ports and
protocols are in the interface specification, and the reasons behind the numbers are in the
specification.

``make handoff`` gathers the views of both levels from the signed-off build into
``build/handoff/rir_top`` and ``build/handoff/rir_tile``, with a manifest of the run, the commit and
every file's hash.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - view
     - file
     - contents
   * - GDS
     - rir_top.gds
     - the renderer with the eight tile layouts merged. The thirteen fakeram_256x64 cells are
       empty and take the real SRAM's layout at the chip level.
   * - LEF
     - rir_top.lef
     - the renderer's abstract, with the chip's M7 tracks left open. The tile's own abstract
       comes for reference.
   * - Liberty
     - rir_top_ss.lib, rir_top_tt.lib, rir_top_ff.lib
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written from a session
       with that corner alone and the SRAM's and tile's views of it, on the SPEF below
   * - netlist, SPEF
     - rir_top.v, rir_top.spef
     - the routed netlist, and its parasitics extracted as sign-off extracts them
   * - SDC
     - sdc/func.sdc, sdc/shift.sdc; sdc/rir_top_func_ss.sdc, _tt.sdc, _ff.sdc and the same for
       shift
     - the constraints of each mode as written, which source the sign-off installation's
       procedures, and the same resolved for each corner with plain numbers
   * - Vt report
     - rir_top_vt.txt
     - cells and area by threshold voltage, the top's own and the whole renderer's

Figures that rest on the fakeram_256x64 abstract and its typical-only timing view are estimates
until a real SRAM replaces it. Every figure below that a run produced names that run. Run release-3
is the clean ``make signoff`` of release 1.1. Its layouts repeat those of runs tile-010 and top-011,
which the run records "rir_tile 006: spare groups and a late stage 7" and "rir_top 009: spare
groups and the 1.0 floors" describe. Release 1.0 (run release-1) had no spare cells.

Pins
====

Every signal pin is a rectangle of 0.024 x 0.096 um at the edge of the outline, two routing tracks
(0.096 um) from its neighbour, with about 1 um between groups. The links enter and leave at the
height of the spine, and the west and east groups are centred on y = 101.25 um. The north and south
groups are centred over the west strip (x = 28.728 um), and the APB pins sit over the APB slave at
its north end. Spans are pin centres as they stand in the abstract LEF. Bus bits ascend from south
to north on the west and east edges and from west to east on the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - edge
     - layer
     - pins, in order
     - span (um)
   * - west
     - M4
     - poly_ready, poly_valid, poly_data[0] to [63]
     - y = 97.548 to 103.788
   * - west
     - M4
     - clk, rst_n
     - y = 104.892, 104.988
   * - east
     - M4
     - pix_ready
     - y = 97.596
   * - east
     - M4
     - pix_valid, pix_last, pix_data[0] to [63]
     - y = 98.700 to 104.940
   * - north
     - M5
     - pclk, presetn
     - x = 23.196, 23.292
   * - north
     - M5
     - apb_psel, apb_penable, apb_pwrite, apb_paddr[0] to [11], apb_pwdata[0] to [31]
     - x = 24.396 to 28.812
   * - north
     - M5
     - apb_pready, apb_pslverr, apb_prdata[0] to [31]
     - x = 29.916 to 33.084
   * - north
     - M5
     - scan_in[8], scan_out[8]
     - x = 34.140, 34.236
   * - south
     - M5
     - scan_en, test_mode
     - x = 26.892, 26.988
   * - south
     - M5
     - scan_in[0] to [7]
     - x = 28.092 to 28.764
   * - south
     - M5
     - scan_out[0] to [7]
     - x = 29.868 to 30.540

The supply pins are the M7 straps described under Supplies.

Clocks
======

clk and pclk are asynchronous to each other, so the chip may run them from any sources. Both clocks
may run slower than rated, with the pclk period no shorter than the clk period. pclk may stop
between APB transfers.

.. list-table::
   :header-rows: 1
   :widths: 10 16 18 12 44

   * - clock
     - pin
     - func
     - shift
     - drives
   * - clk
     - west edge, M4
     - 678 ps (1.475 GHz)
     - 5 ns
     - the core, the eight tiles, scan chains 0 to 7
   * - pclk
     - north edge, M5
     - 10 ns
     - 5 ns
     - the APB slave, the pclk side of every crossing, scan chain 8

The constraints give both clocks 20 ps of setup and 8 ps of hold uncertainty.

Insertion delay
---------------

The top's clock tree starts at the clk pin and runs east along the spine. The tree builder
balances each tile's clock pin by the latency from that pin to the tile's registers, which the
tile's Liberty view gives. A tile's pin is reached well before the top's own registers, and the
registers of both levels end up near one arrival. Every port register belongs to the top, and the
port budgets are counted from the mean clock arrival at the top's registers.

The chip's tree must therefore reach the renderer's clk pin earlier than the link registers of
the decompressor and the comparator, by the renderer's insertion delay, and likewise for pclk and
the APB master. The Liberty views give the insertion delay of both clock pins as minimum and
maximum clock-tree-path arcs, and the chip's tree should be balanced on the views of the final run.
The project's clock check (Project checks, Clock trees) gives these figures for run release-3,
at the midpoint of early and late arrival, one corner a session.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - from the pin to
     - SS, min / mean / max
     - FF, min / mean / max
   * - clk: the top's 4,966 registers
     - 436.3 / 449.6 / 468.3 ps
     - 227.8 / 236.9 / 251.9 ps
   * - clk: the tiles' clock pins
     - 218.4 / 223.0 / 229.1 ps
     - 115.5 / 121.4 / 125.6 ps
   * - clk: the tiles' 31,328 registers (pin arrival plus the tile's own 211.2 to 238.4 ps at SS,
       109.0 to 125.2 ps at FF)
     - 429.6 / 441.6 / 467.5 ps
     - 224.4 / 236.6 / 250.8 ps
   * - clk: the thirteen SRAMs
     - 466.7 / 474.7 / 486.6 ps
     - 242.2 / 253.0 / 266.2 ps
   * - pclk: the top's 191 registers
     - 183.3 / 192.7 / 217.2 ps
     - 93.7 / 100.0 / 112.9 ps

The top's registers lie 8.1 ps after the tiles' registers by the mean at SS and 0.3 ps at FF (the
tile's own latency fell by 8 ps in release 1.1, since its late stage 7 moved the tree's balance),
within the 10 ps that the port budgets allow. The skew over the top's clk registers is 32.1 ps at
SS. The latest pclk registers (u_control.u_apb.low_half) sit behind one more buffer than the rest,
beside a spare group. The Liberty views carry the insertion delay as clock
tree path arcs of each clock pin.

Port budgets
============

A budget is the part of the clock period that lies outside the renderer. For an input it is the
delay from the reference edge to the pin, and for an output the time that the chip needs from the
pin to its capture register. The reference is the mean clock arrival at the renderer's registers
at each corner, as above. The minimum delay outside is 0 on every port, in both directions, so
any skew between a neighbour's registers and that reference must be covered by the chip, out of
the budget for setup and out of its own margin for hold.

.. list-table::
   :header-rows: 1
   :widths: 52 10 19 19

   * - ports
     - clock
     - func, in and out
     - shift, in and out
   * - poly_valid, poly_data (in), poly_ready (out)
     - clk
     - 270 ps
     - 270 ps
   * - pix_ready (in), pix_valid, pix_last, pix_data (out)
     - clk
     - 305 ps
     - 305 ps
   * - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata (in), apb_prdata, apb_pready,
       apb_pslverr (out)
     - pclk
     - 5 ns
     - 2.5 ns
   * - scan_in[0] to [7], scan_out[0] to [7]
     - clk
     - 271.2 ps
     - 2 ns
   * - scan_in[8], scan_out[8]
     - pclk
     - 4 ns
     - 2 ns
   * - scan_en, test_mode
     - none
     - static
     - static
   * - rst_n, presetn
     - none
     - asynchronous
     - asynchronous

The budgets of the two links and the APB in func mode are the specification's and are locked in
the renderer's sign-off configuration. The scan ports get 40% of the period of the clock that
shifts them, and the APB keeps half of its 5 ns period in shift mode. The top's SDC sets all of
them, and the sign-off configuration checks the SDC against each one. pix_ready drives the output
register's load enable directly, so the comparator must meet the input budget on it exactly like
on a data input.

Both the SDC and the sign-off assume a BUFx4_ASAP7_75t_R driving every input and 4 fF on every
output. A weaker driver or a heavier load adds delay inside the renderer that the budgets do not
cover. rst_n and presetn go only into their reset synchronizers, and the path from each pin to the
first stage is bounded at 678 ps inside the renderer. They need no timing relation to either
clock. The mode SDCs take the reference arrival from the at_mean_arrival procedure of the sign-off
installation, which a chip-level session that reads them must provide or replace.

Resets and bring-up
===================

No flop has an asynchronous reset. Both resets act on clock edges, and both clocks must run while a
reset is low. Each reset pin enters a two-flop synchronizer in its own domain and is registered once
more after it. The core reset reaches each tile through a registered copy of its own, and the APB
reset reaches the core's load engine through a synchronizer on clk. poly_ready, pix_valid and
pix_last are 0 from the fourth rising clk edge after rst_n falls, and apb_pready and apb_pslverr
from the fourth rising pclk edge after presetn falls. A reset that is low at one rising edge of its
clock is a full reset. A shorter pulse may be missed. The project's reset check, which starts from
unknown register values, holds both resets low for 160 clk cycles.

A normal start goes as follows:

#. With scan_en and test_mode at 0 and both clocks running, hold rst_n and presetn low together,
   at power-up for at least as long as the reset check does and for at least five pclk cycles.
   The core then owes a load, and it copies whatever the kernel SRAM holds once it leaves reset.
#. Release both, in either order. poly_ready rises at the fourth rising clk edge after rst_n
   rises.
#. Read ID (0x5249_5202 in revision 0x02, 0x5249_5201 in revision 0x01) and CONFIG, which reads
   two lanes, eight tiles and a tile latency of 14.
#. Poll STATUS until CORE_READY (bit 3) is 1 and LOAD_PENDING (bit 0) is 0. CORE_READY rises 32
   clk cycles after the core leaves reset, plus the two pclk cycles of its synchronizer.
   LOAD_PENDING reads 1 until the load owed from step 1 has finished.
#. Load the kernels as in the next section, then start the polygon link. The first word accepted
   after the reset starts tile 0.

The decompressor's and the comparator's links should be reset with rst_n. After a core reset the
renderer starts a new tile with the first polygon word it takes, and a comparator that was not reset
finds the next tile boundary by pix_last. A core reset alone keeps the kernel SRAM's contents and
the tiles' coefficients, so the tiles keep the set of the last load that finished. A kernel write or
CLEAR that was waiting on the core completes once the reset ends. A load that the core has taken is
not lost. If the reset cut its copy short, the copy starts again from its first word and finishes
before the next tile.

The APB master should be reset with presetn, and the core keeps running through it. A load that the
core has taken survives presetn too, and after presetn the renderer refuses kernel writes and LOAD
until it has finished (they complete with pslverr).

Kernel load
===========

The eight kernels are held in the kernel SRAM, 32 words of 64 bits a kernel, and a LOAD copies
kernel k into tile k. Word n of kernel k lies at byte address 0x800 + 0x100 k + 8 n, with its low
half at that address and its high half four bytes above. Words 0 to 26 hold the coefficients of
kernel row n / 3, word 27 holds the 12-bit weight, and words 28 to 31 are not used. The interface
specification gives the bit layout. For example, the weight of kernel 5 is written at 0xDD8 (low
half, weight in bits [11:0]) and then 0xDDC (high half, zero).

#. Check that STATUS reads CORE_READY = 1 and LOAD_PENDING = 0.
#. Write the 28 words of each kernel, each word's low half immediately before its high half. The
   APB slave holds the low half in a register and writes the whole word into the SRAM with the
   high half, because the SRAM has no write mask. The halves of two words must therefore not be
   interleaved. A high-half write waits on apb_pready until the core acknowledges it, which at
   the rated clocks takes three pclk cycles longer than a plain write.
#. Write 1 to CONTROL (0x004), which requests the load and sets LOAD_PENDING.
#. Poll STATUS until LOAD_PENDING is 0. Its earliest fall is given in the interface
   specification, APB registers. It comes later when the feeder is in the middle of a tile,
   because the load waits for the end of that tile.

A transfer that completes with apb_pslverr has had no effect and must be repeated once its cause has
cleared. Kernel writes and a second LOAD are refused while LOAD_PENDING is 1, and high-half writes,
LOAD and CLEAR while CORE_READY is 0. A LOAD during traffic holds the feeder between two tiles for
the time given in the specification, Kernel store and load, and changes no output word of the tile
that is running.

Clamped values
--------------

An intensity above 65535 is clamped, and from revision 0x02 (release 1.2) STATUS bit 4,
SATURATED, records that it happened since the last CLEAR or core reset. Software reads it with
the other status bits and clears it with CLEAR. A pixel that reads 65535 while SATURATED is 0 is
a true value.

The amplitude inside each tile is clamped to [-32768, 32767] as well, and no register reports
that, because it would need a new tile pin. Software rules it out when it loads a kernel set. A
pixel is at most 255, so the real part of kernel k's amplitude can only clamp if the kernel's
positive or negative real taps are too large. No amplitude of a kernel set clamps when, for each
kernel and for the real and the imaginary parts alike,

- 255 x (sum of the positive taps) <= 8,388,479, and
- 255 x (sum of the negative taps) >= -8,388,736.

The bounds are those of the rounding with a shift of 8: a sum S rounds to at most 32767 exactly
when S <= 8,388,479, and to at least -32768 exactly when S >= -8,388,736. For example, a kernel
with all 81 real taps at +511 fails the first test (255 x 41,391 = 10,554,705). Over a fully
covered region its amplitude rounds to 41,229 and is clamped to 32,767. With weight 1000 and the
other weights 0 the intensity then reads 63,996 and SATURATED stays 0, although the value is not
the true one.

Supplies
========

The renderer's supply pins are its M7 straps, 0.544 um wide, which run over the whole height of
the outline. Each net's straps repeat every 10.8 um. Every strap crosses the tiles over one of the
tile's own M5 straps of the same net, and its current goes straight down to the tile's M6 supply
pins. The abstract also shows the ends of the top's M6 straps at the west and east edges
and the M1 and M2 rails as pin shapes. The chip connects on M7 only, which is what the drop
analysis assumed.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 24 14 30

   * - net
     - layer
     - straps
     - centre of the first strap
     - pitch
     - feed points assumed
   * - VDD
     - M7
     - 37
     - x = 10.428 um
     - 10.8 um
     - 10 a strap, 370 in all
   * - VSS
     - M7
     - 38
     - x = 4.836 um
     - 10.8 um
     - 10 a strap, 380 in all

The chip's M8 grid must feed every M7 strap at least every 20 um along its length. The drop
analysis of the renderer assumed feed points at y = 11.25 um and then every 20 um up to 191.25 um
on every strap, as its sign-off configuration lists them. A sparser feed does not hold its
result. The tile was analyzed the same way, fed only where the top's straps land on its M6 straps
(78 VDD and 91 VSS points). Measured from a tile's origin the landings lie at x = 6.972 um plus
multiples of 10.8 um for VDD (six straps) and 1.380 um plus multiples of 10.8 um for VSS (seven
straps), the same in every tile because the tile columns are 75.6 um apart. Each level may drop
1.5%, and the two add, so the renderer keeps the 3% limit as a whole.

.. list-table:: Static drop at the workload power (TT), run release-3
   :header-rows: 1
   :widths: 20 12 68

   * - level
     - net
     - largest drop
   * - rir_top
     - VDD
     - 1.41% (9.86 mV), at u_tile_4 (1.39% in release 1.0)
   * - rir_top
     - VSS
     - 1.10% (7.67 mV), at a raster SRAM
   * - rir_tile
     - VDD
     - 0.50%
   * - rir_tile
     - VSS
     - 0.53%

Power
=====

Power is taken at the typical corner (0.70 V, 25 C) in func mode, at the functional clock
periods, with the activity of the top bench's workload run (+test=workload). That run writes all
eight kernels over APB and renders tiles back to back at 18,432 clk cycles a tile. The renderer's
run counts each tile at the power of the tile's own run, in which the tile bench sends one segment
every cycle. The SRAMs are the fakeram_256x64 abstract, and the sign-off adds 3 mW to the Liberty
figure of each of the thirteen instances (power.macro_mw in the renderer's sign-off limits). The
chip should replace that assumption with the real SRAM's power at this activity, and the drop
figures above rest on it too.

.. list-table:: Power at TT on the workload, run release-3
   :header-rows: 1
   :widths: 60 40

   * - part
     - power
   * - renderer, all
     - 227.6 mW
   * - eight tiles
     - 129.5 mW (16.18 mW each, from the tile's own run)
   * - thirteen SRAMs, Liberty plus 3 mW each
     - 92.4 mW
   * - the top's own cells
     - 5.7 mW, of which 2.8 mW in the clock network and 0.02 mW leakage (the 1.7 mW of leakage
       in sign-off's report is the SRAMs' Liberty leakage)

Reserved M7 tracks
==================

The renderer routes on M2 to M7 and keeps a third of the M7 tracks (2,110 of 6,328, at a pitch of
0.064 um) free for the chip's own image streams, over the whole height of the outline. M7 runs
vertically. The free tracks are whole tracks in 76 bands: one in each of the 74 gaps between
neighbouring supply straps (27 to 30 tracks each), one of 26 tracks west of the first strap and one
of two tracks at the east edge. The top's router sees the bands as routing blockages, and the
abstract LEF leaves them out of its M7 obstruction, so the chip's router finds them open. Nothing
above M7 is obstructed.

The final DEF of run top-007 had lost these blockages, which its placed and routed DEFs still held,
although no M7 wire of the routed top lay in a band (checked on the routed DEF of run ci-001). The
flow now writes the final DEF from the final database, and the project's floorplan check found all
76 bands in the final DEF of run top-008, with no M7 shape inside any of them (Project checks,
Floorplan, scan, spares and reserved bands).

Scan and test
=============

Every register is a scan flop. The renderer has nine chains, none of which crosses between clk and
pclk, and it needs no lockup latches. Chain k (0 to 7) shifts on clk from scan_in[k] east along the
spine through a share of the top's flops, then back west through another share and tile k's four
chains, one after another, to scan_out[k]. Chain 8 holds the pclk flops. Every chain is
non-inverting from scan_in to scan_out. The project's scan-shift check drives clk and pclk from one
waveform at the shift period.

scan_en and test_mode are static controls. They drive the scan enables of the flops and the test
enables of the clock gates directly, and they are held at 0 in func mode and at 1 in shift mode.

.. list-table:: Chain lengths, from the scan-shift check on the placed netlists (Project checks,
   Scan shift, which names no run)
   :header-rows: 1
   :widths: 20 14 26 40

   * - chains
     - clock
     - length in cycles
     - of which
   * - 0 to 2
     - clk
     - 4,538 each
     - 622 top flops and 4 x 979 tile flops
   * - 3 to 7
     - clk
     - 4,536 each
     - 620 top flops and 4 x 979 tile flops
   * - 8
     - pclk
     - 191
     - top flops only

Of the test modes only shift was timed and simulated. No capture mode (scan_en at 0 with
test_mode at 1) is defined or timed, and no ATPG has been run. Neither patterns nor fault
coverage are given.

Spare cells and ECOs
====================

Both levels carry spare groups for fixes after tape-out (specification, Spare cells). A group is
two INVx2, a BUFx4, two NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1, an AO22x1, an XOR2x2, two
SDFHx1 scan flops and an ICGx1, all RVT, around one TIELOx1 that ties every input. Outputs are
open, and the flops and the clock gate are tied off the clock tree and outside the scan chains.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - places
     - every cell within
   * - rir_tile
     - 16 (240 spares)
     - a 4 x 4 grid over the core, 16.7 um apart
     - 20 um of a group
   * - rir_top
     - 19 (285 spares)
     - at the APB slave, the status logic and the load engine, then spread over the spine, strips
       and channels wherever the cells are
     - 60 um of a group

Instances are named ``spare_gNN_KIND_K`` (for example ``spare_g03_nand2_1``), the tie cell
``spare_gNN_tie`` and its net ``spare_gNN_lo``. The final DEF of each level lists them with their
places, so the chip team can find the nearest group to a net.

A fix is made with the project's ECO flow from the signed-off database of a level
(``make eco DESIGN=<level> ECO=<name>``, described in ``eco/README.rst``). The change is a folder
with its kind and its RTL, constraint and test changes as patches, which the flow applies to a
copy of the sources, so the signed-off sources stay as they are. A metal-only change rewires spares, so no cell is added,
removed or moved and the base layers, fill included, stay as they are. An all-layer change places
new cells in free sites and moves no start cell. In both, the flow synthesizes the changed RTL,
finds the changed registers and ports by name, patches only their logic, routes the touched nets
again and writes the final database, DEF, GDS, SPEF, netlist and, for the tile, new timing views.
Each change has its own sign-off configuration, whose frozen check compares the result with the
signed-off start. A tile change also needs the top to take the tile's new views and GDS.

Release 1.2
-----------

Release 1.2 is the metal-only change ``saturated`` on release 1.1's top (specification, Revision
0x02): STATUS bit 4, SATURATED, and the ID revision 0x02. The tile and its views do not change.
The top's GDS, netlist, SPEF, Liberty views and scan chain list change, and its LEF does not.

Only the masks of the metal revision change. Compared with release 1.1's top layer by layer, M2,
V1, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7 changed, and every layer that the cells and
macros are built from (well, fin, gate, gate cut, active, select, LIG, LISD, V0, SDT, LVT and the
cell boundary) and M1 are unchanged. No cell was added, removed or moved.

The change took 35 of the top's 285 spares: six SDFHx1, nine INVx2, six BUFx4, six NOR2x1,
four NAND2x1, two AOI21x1 and two OAI21x1, from groups g00, g01, g02, g11, g12, g16 and g17.
The used flops carry their registers' names (``u_sum.clamp_flag[0]``, ``u_sum.clamp_flag[1]``,
``u_sum.clear_delayed``, ``u_sum.saturated``, ``u_control.u_apb.u_saturated_sync.stage1`` and
``stage2``), and ``eco/saturated/spares_used.txt`` lists every used spare. 250 spares remain,
with dont_touch set again on each of them in the final database.

The new flops joined five chains, so the chain lengths and polarities change.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops, release 1.1
     - flops, release 1.2
     - scan_out against scan_in
   * - 0
     - clk
     - 4538
     - 4538
     - true
   * - 1
     - clk
     - 4538
     - 4539 (u_sum.clear_delayed)
     - inverted
   * - 2
     - clk
     - 4538
     - 4539 (u_sum.saturated)
     - inverted
   * - 3 to 5
     - clk
     - 4536
     - 4536
     - true
   * - 6
     - clk
     - 4536
     - 4537 (u_sum.clamp_flag[1])
     - inverted
   * - 7
     - clk
     - 4536
     - 4537 (u_sum.clamp_flag[0])
     - inverted
   * - 8
     - pclk
     - 191
     - 193 (both synchronizer stages)
     - true

A flop shifts through its inverting output, and a metal-only change cannot add the inverter
that the stitching put at the end of a chain, so a chain that gained one flop now inverts. The
hand-off's chain list gives each flop's position and polarity.

Release 1.5
-----------

Release 1.5 is the metal-only change ``reset-repair`` on release 1.2's top: the LOAD handshake
across resets, the first transfer after presetn and SATURATED against a core reset, as the
interface specification gives them. The ID stays 0x5249_5202, and the tile and its views do not
change. Compared with release 1.2's top layer by layer, M2 to M7 and V1 to V6 changed and no
base layer did. No cell was added, removed or moved, and three spare flops took the new
registers' names.

The change took 32 more spares, 67 in all: three SDFHx1 (``u_control.u_load.u_slave_reset_n_sync.stage1``
and ``stage2`` and ``u_sum.saturated_enable``), eight INVx2, five BUFx4, six NAND2x1, five NOR2x1,
two AOI21x1 and three OAI21x1. ``eco/reset-repair/spares_used.txt`` lists every spare that the
two changes use. The synchronizer's stages joined chain 1, which now has 4541 flops and still
inverts, and ``u_sum.saturated_enable`` joined chain 6, which now has 4538 flops and no longer
inverts.

The 1.6 GHz grade
=================

The 1.6 GHz grade (release 1.3) is revision 0x02, from release 1.5 on with release 1.5's
repair of the resets, closed at 625 ps (specification, The 1.6 GHz grade). It drops into release 1.1's slot: the same outline,
pins, tile and SRAM places, channels and reserved M7 bands at the top, and the same outline and
pins in the tile (``make check-dropin`` and the sign-off's frozen check against release 1.1's
layouts). Its hand-off comes from ``make grade-run GRADE=1600 GRADE_TARGETS="handoff RUN=<name>"``
into ``build/handoff_1600`` with the same files as release 1.2's. Both levels of the grade are
signed off from release 1.3.1 on. The table gives what differs.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - release 1.2 (1.475 GHz)
     - 1.6 GHz grade
   * - clk period at SS
     - 678 ps
     - 625 ps
   * - crossings and reset paths into their first stage
     - bounded by 678 ps
     - bounded by 625 ps
   * - scan port budget in functional mode
     - 271.2 ps each side (40% of the period)
     - 250 ps each side
   * - polygon, intensity and APB budgets
     - 270, 305 ps and 5 ns
     - the same, so the logic behind each port has 53 ps less
   * - static drop share, tile and top
     - 1.5% and 1.5%
     - 1.0% and 2.0%, each SRAM at 3.3 mW
   * - threshold voltages
     - RVT and LVT
     - RVT, LVT and SLVT, with a threshold stage after routing
   * - scan chains
     - chains 1, 2, 6 and 7 invert (metal-only change)
     - every chain non-inverting: chains 0 to 4 of 4538 flops, 5 to 7 of 4536, chain 8 of 193
   * - spare groups at the top
     - 19 groups, 285 spares, 35 used
     - 19 groups, 285 spares, all free

Figures of the grade (release 1.4, run release-9, with release 1.3.1's of run release-8):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.2
     - grade, release 1.3.1
     - grade, release 1.4
   * - setup at SS, hold at FF (sign-off)
     - +10.34 ps, +11.21 ps
     - +12.39 ps, +10.14 ps (tile +10.46, +10.69 ps)
     - +12.19 ps, +7.55 ps at apb_pwdata (tile +10.44, +10.51 ps)
   * - flat timing between registers
     - +10.23 ps, +10.16 ps
     - +10.54 ps, +10.70 ps
     - +10.50 ps, +8.13 ps
   * - power at TT on the workload
     - 227.6 mW
     - 255.5 mW
     - 246.7 mW
   * - static drop, top and tile
     - 1.41%, 0.53%
     - 1.62% of 2.0%, 0.54% of 1.0%
     - 1.53% of 2.0%, 0.74% of 1.0%
   * - cells by flavour, whole renderer
     - 53.6% RVT, 46.4% LVT, no SLVT
     - 73.7% RVT, 23.3% LVT, 3.0% SLVT
     - 73.6% RVT, 23.7% LVT, 2.7% SLVT
   * - buffers between the inputs and their first gates (polygon, scan)
     - 434, 51
     - 393, 41
     - 405, 36

Power by part
-------------

Sign-off's renderer figure is the top's own cells on the workload, the thirteen SRAMs (Liberty
plus a fixed figure each) and eight times the tile's figure from the tile's own run. ``make
power-split`` splits each part on the netlist, parasitics and activity that sign-off read, within
0.01% of sign-off's figure in every case (run record grade-1600 004).

.. list-table:: Power at TT on the workload, in mW
   :header-rows: 1
   :widths: 34 22 22 22

   * - part
     - release 1.2
     - grade, release 1.3.1
     - grade, release 1.4
   * - renderer
     - 227.58
     - 255.48
     - 246.74
   * - eight tiles
     - 129.46 (16.18 each)
     - 148.94 (18.62 each)
     - 140.21 (17.53 each)
   * - a tile's clock network, registers, combinational logic, leakage
     - 1.82, 5.34, 9.02, 0.01
     - 2.07, 5.74, 10.79, 0.01
     - 1.92, 5.76, 9.83, 0.01
   * - thirteen SRAMs (3.0 and 3.3 mW each added)
     - 92.44
     - 100.66
     - 100.64
   * - the top's own cells
     - 5.68
     - 5.88
     - 5.89
   * - their clock network, registers, combinational logic, leakage
     - 2.84, 1.64, 1.20, 0.02
     - 2.94, 1.76, 1.18, 0.01
     - 2.94, 1.75, 1.19, 0.01

Insertion delay of the grade
----------------------------

From release 1.4 the grade's top gives the tile pins their clock over a trunk of its own from the
clk pin, and its own registers wait for the tiles' (specification, Clock trees and power). The
chip's tree must reach the renderer's clk pin earlier than the decompressor's and the comparator's
link registers by these figures, at the midpoint of early and late arrival, one corner a session
(the clock check on sign-off's extraction).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - from the clk pin to
     - release 1.3.1 (release-8), SS
     - release 1.4 (release-9), SS / FF
   * - the top's 4,970 clk registers
     - 464.9 to 512.0 ps
     - 409.4 / 424.3 / 452.1 ps (min / mean / max); 248.2 / 255.8 / 271.9 ps
   * - the tiles' clock pins
     - about 245 ps
     - 226.7 to 235.0 ps; 148.6 to 155.3 ps
   * - the tiles' 31,328 registers
     - 458.4 to 491.8 ps
     - 409.3 / 421.8 / 441.5 ps; 253.5 / 263.4 / 275.4 ps

The renderer's registers now sit 55 to 60 ps earlier at SS than in release 1.3.1, and
earlier than release 1.2's at 1.475 GHz (17 to 28 ps), so the chip's tree can reach the clk pin later than it
had to for release 1.3.1. The grade's Liberty views carry the new insertion delays as the clock
pin's clock tree path arcs.

The grade's inputs carry fewer hold buffers than release 1.3's. Its flow now counts the port
budgets from the tree that each repair times and takes the last hold buffer out of an input where
every corner keeps the hold margin without it (run record grade-1600 003), so the polygon inputs
went from 481 buffers, with +34.0 ps of hold in sign-off, to 393 with +27.5 ps, and the scan
inputs from 50 to 41. The grade's hand-off SPEF of each level is the extraction that sign-off
uses, the same as its Liberty views were written from, and from release 1.4.1 release 1.2's is
too (above). The 1.475 GHz layout flow is
unchanged, so release 1.2's inputs still carry the padding of the tree step's estimate: 434
buffers on the polygon inputs, 6 to 9 each, and 51 on the scan inputs. A chip that needs more
setup at those pins gains nothing from the extra hold.

The interface's budgets count from the same mean arrival as before, so the chip's side of each
port keeps its absolute budget. The SRAM power for the drop is the 3.3 mW assumption.

Timing the renderer from the hand-off
=====================================

The hand-off is meant to be timed on its own files: each level's netlist and SPEF, the resolved
constraints of the mode and corner, the tile's Liberty view of the corner, fakeram_256x64.lib and
the kit's cell libraries in all three flavours. Time setup at SS and hold at FF, one corner a
session. Two points matter:

- Read the kit's sequential libraries without the condition on the falling clock arc of the ICG
  cells (``when : "(ENA) + (!ENA * SE)"``, ten arcs a library). OpenSTA evaluates it under case
  analysis, and in shift mode, with test_mode at 1, it then turns every gated clock off. The
  tile then has 709 of its 7,967 endpoints timed, and no message says so. Sign-off reads such
  copies, and ``make check-handoff-timing`` writes them to ``build/kit``.
- The resolved constraints of a corner name the register that sign-off counts the port budgets
  from at that corner, so the SS file must be read at SS and the FF file at FF. The registers
  differ by corner, and a file read at the other corner moves every port budget by up to 2.9 ps.

Timed so, in OpenSTA, every group of paths of both levels (register paths, each input and output
port, each tile pin in and out, the SRAM pins) reads sign-off's worst slack to 0.000 ps, in both
modes and at both corners (run record hand-off 001).

.. list-table:: Worst end of each level as the hand-off reads it (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - hand-off
     - tile setup SS
     - tile hold FF
     - top setup SS
     - top hold FF
   * - sign-off (release-10)
     - +12.38
     - +10.12
     - +10.67
     - +11.21
   * - release 1.4.1
     - +12.38
     - +10.12
     - +10.67
     - +11.21
   * - release 1.4 and earlier
     - +8.60
     - +11.85
     - +6.52
     - +12.19

The hand-off of release 1.4 and earlier carried the router's own extraction of each level, on
which the tile's worst ends read 3.8 ps short for setup and 1.7 ps long for hold, and the top's
outputs up to 5.7 ps long for hold at FF. The layout of release 1.2 was built on that
extraction and is kept as it was, so both releases rebuild exactly. Only the hand-off, the top's
sign-off and the Liberty check take the extraction of record (specification, Parasitics and
views of the hand-off). On the tile views of record the renderer's sign-off reads +10.673 ps of
setup at SS, against +10.344 ps on the views that the top was built on, and the same +11.212 ps
of hold at FF.

What was not checked
====================

- The SRAMs are the fakeram_256x64 abstract. Its Liberty view is typical only and is derated by
  10% at SS and FF, its GDS cell is empty, and its power is the assumption above. The kit's
  simulation model of the macro ORs its writes. Our simulations use an overwrite model under the
  macro's name (``sim/fakeram_256x64.sv``), and chip-level simulations need one too.
- The layout flow runs no LVS. The sign-off's LVS check on ASAP7 traces the GDS metal to every pin,
  supplies included, without extracting devices, and takes the SRAMs as black boxes.
- The kit has no sign-off DRC deck. The flow's deck ran on 173 of the 861 windows of the die in run
  release-3, and 77,146 markers in the 14 rules that stock blocks also break were not counted as
  failures.
- The renderer's sign-off sees the tiles through their Liberty views. The flat timing check times
  the paths between registers across both levels and leaves the port paths to the renderer's own
  sign-off. The Liberty check compares the views with flat timing at every tile pin. On the views
  of record four inputs read more optimistic for hold in the view than flat, by 2.09 to 2.46 ps at
  138 ps of slack or more (u_tile_7/coef_data[45], u_tile_3/coef_data[0], u_tile_7/coef_data[0],
  u_tile_3/coef_data[45]). Each drives one buffer over a long wire, which the view lumps into the
  pin capacitance.
  Nothing has timed the ports against the chip's real tree.
- Current density is not judged.
- The resolved constraints of the hand-off count each port budget from one named register for
  each corner, the one nearest the mean arrival at that corner in the release run. They hold for
  that build only. The TT files were written but not compared with anything, since sign-off
  times SS and FF.
- Margins are thin in places. The top's drop (1.41%) is close to its 1.5% limit, and the routed
  setup slack of each level is under 2% of the clock period (+11.05 ps at the top, +12.38 ps in the
  tile).
