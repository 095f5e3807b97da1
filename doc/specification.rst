==========================
Boatbill-RIR specification
==========================

Boatbill-RIR renders the reference image for die-to-database mask inspection. It takes
fractured trapezoids from the pattern-database decompressor, bins and rasterizes them into
8-bit area coverage, convolves the raster with eight coherent 9x9 complex kernels, and streams
the weighted sum of the squared magnitudes to the die-to-database comparator as 16-bit
intensity. The inspection ASIC carries four renderers, and this block is one whole renderer.

It is built in ASAP7 as a top level (rir_top) with thirteen 256x64 SRAMs and eight copies of
one hardened convolution tile (rir_tile). The core clock runs at 1.475 GHz (678 ps) at the slow
corner (SS, 0.63 V, 100 C). The ports, registers and protocols are given in the interface
specification; this document covers how the block works and why it is sized as it is.

Data flow
=========

.. list-table::
   :header-rows: 1
   :widths: 18 10 52 20

   * - unit
     - level
     - job
     - memories
   * - input port
     - top
     - skid buffer on the polygon link at the west edge
     -
   * - bin sorter
     - top
     - clips each trapezoid to the raster window and writes it into every bin that it
       touches, taking pages from the buffer's shared pool
     - 4 (two buffers of two)
   * - rasterizer
     - top
     - turns one bin buffer into a 72x72 raster of 8-bit coverage, one raster row at a time
     - 8 (two buffers of four banks)
   * - feeder
     - top
     - reads one row segment per cycle and broadcasts it to all tiles
     -
   * - kernel store and load engine
     - top
     - holds the coefficients and weights written over APB and copies them into the tiles
     - 1
   * - tile (x8)
     - rir_tile
     - one coherent kernel, one kernel row per cycle across two output lanes
     -
   * - sum and output
     - top
     - adds the eight tile results, rounds to 16 bits, packs four pixels a word, output FIFO
     -
   * - APB slave
     - top
     - registers, kernel writes, status and the pclk side of every crossing
     -

The pipeline is double-buffered twice. While the bin sorter fills one bin buffer, the
rasterizer reads the other, and while the rasterizer writes one raster buffer, the feeder reads
the other. A buffer changes hands when its producer has finished a tile and its consumer has
finished the previous one. The feeder runs back to back across output tiles and alone sets the
throughput.

Formats and arithmetic
======================

The raster window is 72 x 72 pixels, a 64 x 64 output tile plus a four-pixel halo on every side.
Coordinates are signed 16-bit numbers in 1/16 pixel relative to the window's lower-left corner,
so the window spans 0 to 1152 in both axes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - format
   * - trapezoid word
     - x_left in bits [15:0], x_right in [31:16], y_bottom in [47:32], y_top in [63:48], each
       signed. The word covers x_left <= x < x_right and y_bottom <= y < y_top. Its sides are
       vertical and its bottom and top edges horizontal.
   * - control word
     - a word with y_top <= y_bottom (signed). All ones (0xFFFF_FFFF_FFFF_FFFF) ends the tile.
       Every other control word is rejected.
   * - coverage
     - per pixel, the sum over trapezoids of overlap_x * overlap_y in 1/256 pixel, clamped at
       255, so a fully covered pixel (256) reads 255
   * - raster
     - 72 rows of nine 64-bit words, pixel 8w+k of a row in bits [8k+7:8k] of word w
   * - coefficient
     - signed 10-bit real and imaginary parts, 81 per kernel, plus an unsigned 12-bit weight
   * - amplitude
     - the exact complex sum of 81 products, 25-bit signed parts, rounded with a shift of 8 and
       saturated to 16-bit signed
   * - magnitude
     - re^2 + im^2, exact, 32-bit unsigned
   * - weighted magnitude
     - magnitude times weight, exact, 44-bit unsigned, one per lane at the tile output
   * - intensity
     - the exact 47-bit sum over the eight tiles, rounded with a shift of 24 and saturated to
       16-bit unsigned
   * - output word
     - four intensities, pixel x mod 4 = k in bits [16k+15:16k], raster order, 1024 words a
       tile, pix_last set on the last word of each tile

Both roundings are round half up. We add half of the dropped LSB and then shift right
arithmetically, so an amplitude of -1.5 LSB becomes -1 and +1.5 becomes +2. Saturation clamps
the amplitude to [-32768, 32767] and the intensity to at most 65535. These are the only two
places where a value is rounded or limited, apart from the coverage clamp, which belongs to the
coverage format itself.

The widths follow from the ranges. A product of an 8-bit pixel and a 10-bit coefficient lies in
[-130560, 130305], and 81 of them in [-10575360, 10554705], which fits 25 bits. The shift of 8
leaves amplitudes of up to 41310 in magnitude, so strong kernels over fully covered regions do
saturate, and both saturation limits can be reached and tested. The largest magnitude is
2 x 32768^2 = 2^31, the largest weighted magnitude is below 2^43, and eight of them stay below
2^46. The shift of 24 puts a typical kernel set (amplitudes near 2^13, weights near 2^10) in the
middle of the 16-bit output range.

The output pixel at (x, y), with x and y from 0 to 63, is

  I(x, y) = round24( sum over k of w_k * | round8( sum over i, j of raster[y+i][x+j] * c_k[i][j] ) |^2 )

with i and j from 0 to 8. This is a correlation over the raster, not a flipped convolution, so
coefficient c_k[0][0] meets the raster pixel at the lower left of the window of each output pixel.

Input and binning
=================

Words arrive over the polygon link, one per transfer. A trapezoid is clipped to the window
(xl = max(x_left, 0), xr = min(x_right, 1152), likewise for y). If nothing is left
(xl >= xr or yb >= yt) the word is dropped silently, because trapezoids outside the window are
normal in a fractured database. The end-of-tile word closes the tile. A rejected control word is
dropped and sets the sticky status bit BAD_WORD one clk cycle after the bin sorter takes it. The
sorter takes a word in the cycle after the input port accepts it when no earlier word is waiting.

The raster rows are split into eight bins of nine rows, bin b holding rows 9b to 9b+8. A
trapezoid touches rows r0 = yb >> 4 to r1 = (yt - 1) >> 4 and is written, as its clipped word,
into bins r0 / 9 to r1 / 9 in increasing order, one bin per cycle.

Page pool
---------

A bin buffer is two SRAMs, 512 entries in 64 pages of eight. Entry e lies in SRAM e[8] at
address e[7:0], and page p holds entries 8p to 8p+7. Pages are handed out in increasing order
from a counter that restarts when the buffer comes back empty. Each bin keeps its pages as a
list in flops (a next-page table and a head, tail and fill count per bin).

An entry is dropped when its bin needs a new page, because it has none or its last page is full,
and all 64 pages are taken. The sticky bit POOL_OVERFLOW is then set and, on the first drop
since it was cleared, OVERFLOW_TILE latches the number of the tile being sorted. Tiles are
numbered by the end-of-tile words accepted since the core reset, starting from 0. Entries of the
same trapezoid for other bins are still written if those bins have room.

POOL_OVERFLOW and OVERFLOW_TILE are set 3 to 17 clk cycles after the sorter takes the trapezoid, not
counting cycles in which the sorter waits for a free bin buffer. The longer times come from a
trapezoid that waits behind the bins of the one before it and from a drop in one of its later bins.
Like BAD_WORD, both are set before the tile's end-of-tile word has passed the sorter, and so well
before the tile's first output word.

The pool therefore holds every tile for which the sum over bins of ceil(entries / 8) is at most
64. The guaranteed capacity is 463 entries. The worst case is seven bins holding one entry each,
each in a page of its own, which leaves 57 pages (456 entries) for the eighth bin. A trapezoid that
spans several bins counts once in each.

Rasterizer
==========

The rasterizer builds the raster one row at a time. For row r it reads every entry of bin r / 9,
one entry per cycle, adds the entry's coverage of the row's 72 pixels into a row accumulator that
saturates at 255, and then writes the row's nine words. For one entry and one pixel the coverage
is overlap_x * overlap_y, where overlap_x = max(0, min(xr, 16(px+1)) - max(xl, 16 px)) and
overlap_y is the same in y for row r. Only the two pixels at the ends of the span can have a
partial overlap_x, which keeps the per-pixel logic small. Because every contribution is
non-negative, saturating each addition gives the same result as clamping the sum, so the order of
entries in a bin is free.

A bin buffer is read nine times, once for each row of its bins. The worst case is 512 entries x
9 rows = 4,608 reads plus 648 row writes and a few cycles of pipeline per row, well inside the
18,432 cycles that the feeder takes for a tile, so the rasterizer keeps up with any input that fits
the pool.

Raster buffers
--------------

A raster buffer is four SRAM banks. Row r, word w lies in bank {r[0], w[0]} at address
(r >> 1) * 5 + (w >> 1), which is at most 179. Every segment that the feeder needs spans two
adjacent words of one row, and those always lie in two different banks, so one cycle reads both.

Feeder and broadcast
====================

For each output tile the feeder walks output rows y = 0 to 63, lane groups g = 0 to 31 and kernel
rows i = 0 to 8, with i innermost. Each cycle it sends one segment, raster row y+i, pixels 2g to
2g+9, with seg_row = i and seg_last on row 8. A tile takes 64 x 32 x 9 = 18,432 cycles. The buffer
swap is decided a cycle ahead from the feeder's last address, so consecutive tiles follow with no
idle cycle.

The feeder's critical path is the SRAM read (218 ps at the typical corner, derated by 10% because
the macro has only a typical view), the two-bank select and the byte rotation by 2g mod 8 into the
segment register. Nothing else sits on it, and the eight raster SRAMs are placed around the feeder
with their pin edges facing it.

The segment and coefficient buses reach every tile through the same number of register stages
(equal broadcast, not skewed by column), and the tiles' results come back through equal stages. All
eight results of a lane group therefore arrive in the same cycle, and the sum needs no alignment.
The feeder sends seg_row one cycle ahead of its segment, so the tile can select the coefficient row
from a register and never from a pin.

The feeder holds eight credits for the eight-word output FIFO. It takes one when it issues the
first segment of an output word (g even, i = 0) and gets it back when a word leaves the FIFO. A lane
group is issued only when its word has a place, whatever the delays between feeder and FIFO, so the
tiles never stall.

Tile
====

Each tile holds one kernel in flops and processes one segment per cycle across two lanes. Lane l
of a segment computes sum over j of pixel[l+j] * c[i][j], with nine real-by-complex products, and
accumulates nine rows. The pipeline has fourteen stages after the input register.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - stage
     - work
   * - 0
     - segment, row flags and the coefficient row registered at the tile edge. The row register
       that selects the coefficient row is loaded from seg_row a cycle earlier.
   * - 1 to 3
     - 36 radix-4 Booth multipliers (8-bit unsigned pixel by 10-bit signed coefficient) kept in
       carry-save form into the nine-input complex adder trees
   * - 4 to 5
     - carry-propagate addition, then the accumulator over nine rows (cleared by row 0)
   * - 6
     - round and saturate the amplitude
   * - 7 to 10
     - square both parts and add them
   * - 11 to 14
     - multiply by the weight, output register

The tile latency L is 14 cycles from the stage-0 register of the row-8 segment to the output
register, the same in every tile because all eight are one hardened master. Counted at the tile's
ports the same path reads 15 cycles, since both ends are registers at the edge, so a tile bench
reports its port count minus one. The top's feeder schedule and output FIFO are sized to L, so L
cannot grow.

A coefficient word is written with coef_load, coef_addr and coef_data. Word k from 0 to 26 holds
kernel row k / 3, columns 3 (k mod 3) to 3 (k mod 3) + 2, and word 27 holds the weight. The tile
gates each pipeline stage's clock by its valid bit and each coefficient word's clock by its write
strobe.

Sum and output
==============

The sum adds the eight 44-bit weighted magnitudes of each lane exactly in a pipelined carry-save
tree, rounds with the shift of 24 and saturates to 65535. Two lane groups fill one output word. A
word counter marks word 1023 of each tile with pix_last, so the comparator can find tile boundaries
after any reset.

From revision 0x02 the sum also keeps SATURATED, a sticky bit that rises one clk edge after the
edge that loads a clamped intensity of a valid lane group into stage 3 and falls on CLEAR or a
core reset. It
reaches the APB slave through a two-flop synchronizer, and the interface specification gives its
timing (section APB registers, SATURATED).

The output register loads from the FIFO when it is empty or when pix_ready is high. pix_ready
drives that load enable directly, the one input that does not go straight into a register, because
a registered ready would either send a word twice when ready rises or drop one when it falls. Its
budget is 678 - 305 - 20 = 353 ps.

Kernel store and load
=====================

All eight kernels live in one SRAM, 32 words per kernel. Word 32k + n holds tile word n of
kernel k for n from 0 to 27, and words 28 to 31 are unused. Software writes the words over APB as
two 32-bit halves. The low half is held in a pclk register and the whole word is written when the
high half is written, because the SRAM has no write mask.

A LOAD copies the whole set into the tiles. The load engine records the LOAD in a register
(load_active), waits for a tile boundary, which is either the last segment of the feeder's current
tile or an idle feeder, and holds the feeder there. It then waits until every segment already sent
has left the tiles, copies the 224 words (kernel k to tile k) and releases the feeder. The record
is cleared when the LOAD handshake closes. A load between two tiles adds exactly 249 clk cycles to the interval between the two tiles'
first output words. Kernel writes and a second LOAD while a load is pending complete with pslverr
and change nothing, so a load copies exactly the set that was written before it and every tile gets
the same set.

The handshake is built so that a reset of either side at any point never loses a load. The record
is set while the engine sees the request and cleared only when the handshake closes, after load_done
has risen and the slave's request has fallen, and the core reset does not clear it. A core reset
returns the engine to idle, and the request's synchronizer gives the record in place of the request
while the reset lasts, so the engine starts again from the first word while the load is owed.
presetn clears the slave's request, but a load that the core has recorded stays owed. A core reset
that comes after load_done has risen but before the handshake has closed runs the copy a second
time, of the same set, since kernel writes are refused until the record clears. LOAD_PENDING is the
OR of the slave's request and the synchronized record, so it reads 1 from the LOAD write until the
load has finished and its handshake has closed, and it never falls and rises again without a new
LOAD, apart from the case of both resets given below.

A reset of both sides at once cannot tell whether a load was owed. When the core sees the APB slave
in reset while it is itself in reset, as at power-up, it therefore owes a load and copies the set
that the kernel SRAM holds once it leaves reset. The core sees the slave's reset, the registered
presetn, through a two-flop synchronizer on clk that the core reset does not reset.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - name
     - kind
     - value
   * - clk
     - core clock
     - 678 ps in func, 5 ns in shift
   * - pclk
     - APB clock, asynchronous to clk
     - 10 ns in func, 5 ns in shift
   * - rst_n
     - core reset, active low
     - synchronized in the top, then distributed as a registered synchronous reset, with a
       registered copy to each tile
   * - presetn
     - APB reset, active low
     - synchronized and registered in the pclk domain, and synchronized again to clk for the load
       engine
   * - func
     - mode
     - scan_en = 0, test_mode = 0
   * - shift
     - mode
     - scan_en = 1, test_mode = 1, both clocks at 200 MHz

Every register is a scan flop, and no flop has an asynchronous reset, because ASAP7's scan flops
have none. Resets act on control state only. Coefficients, pipeline data and SRAM contents keep
their values through a reset, so a kernel set survives a core reset in the kernel SRAM, and the
tiles keep the set of the last load that finished. A load that the reset cut is finished before the
next tile.

Each clock domain has its own scan chains. The tile has four chains, and the top has nine, one per
tile in the clk domain (each taking in its tile's four chains and a share of the top's flops) and
one in the pclk domain. No chain crosses a domain, so no lockup latch is needed. Clock gates are
ICGs behind rir_clock_gate with their test enable driven by scan_en or test_mode, and
synchronizers sit behind rir_sync.

Resets
------

A core reset alone (rst_n) clears the input port, both pipelines of buffers, the feeder, the tiles'
valid bits, the sum and the output FIFO. poly_ready and pix_valid are low while the core is in
reset, and the interface specification gives in cycles how soon they fall. The first polygon word
after the reset starts a new tile, numbered 0. The comparator finds the next tile boundary by
pix_last. A kernel write or CLEAR that was waiting for the core is performed once the reset ends. A
LOAD that the core has recorded survives the reset, and if the reset interrupted its copy, the copy
starts again from its first word. APB accesses that need the core while it is in reset complete with
pslverr.

An APB reset alone (presetn) clears the APB slave and the pclk side of the crossings. The core keeps
running and finishes any load that it has recorded. The record is synchronized back to pclk through
a synchronizer that resets to busy, so after presetn the slave refuses kernel writes and LOAD until
it has seen the record clear. Without this, a write issued right after presetn could reach the
kernel SRAM during a running load and give the tiles a mixed set. The slave decodes its first
transfer only once every synchronizer holds a sampled value and its copy of POOL_OVERFLOW has taken
one, so the first read returns valid values.

Both resets at once make the core owe a load, as described under Kernel store and load.

Crossings
---------

Every crossing is a level signal through a two-flop synchronizer, or data held stable in the
source domain and qualified by such a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - signal
     - direction
     - scheme
   * - kernel write and CLEAR request
     - pclk to clk
     - four-phase request and acknowledge. Address, data and kind are held in pclk registers while
       the request is up, and qualified in clk by the synchronized request.
   * - LOAD request and done
     - both
     - four-phase, load_req from pclk and load_done from clk. While the core is in reset, the clk
       side's synchronizer gives the load record in place of the request.
   * - load record (load_active)
     - clk to pclk
     - synchronizer, reset value busy
   * - APB slave reset (registered presetn)
     - pclk to clk
     - synchronizer, not reset by the core reset
   * - POOL_OVERFLOW, BAD_WORD, CORE_READY, SATURATED (revision 0x02)
     - clk to pclk
     - synchronizers
   * - OVERFLOW_TILE
     - clk to pclk
     - held in clk once latched, captured in pclk when the synchronized POOL_OVERFLOW is high
   * - rst_n, presetn
     - outside to clk, pclk
     - reset synchronizers

Floorplan
=========

The outline is 2:1 and wide, and is fixed at RTL freeze from the placed tile size. The tiles stand
in two rows of four around a horizontal spine, and the top's logic and SRAMs fill the spine and two
end strips. For tiles of side T with channels of 10 um, strips of total width S and a spine of height
P, the outline is (4T + 30 + S) by (2T + P), so the 2:1 shape needs P = 15 + S/2.

* The four northern tiles stand in R0 and the four southern ones mirrored (MX), so every tile's pin
  edge faces the spine. The tile is an even number of rows high, so mirrored copies keep the rail
  order. Channels between neighbouring tiles are at most 10 um. The spine is placement area.
* The west strip holds the input port and the eight raster SRAMs in two columns of four, pin edges
  facing the feeder between them at the head of the spine. The APB slave and the pclk logic sit at its
  north end, under the APB pins.
* The spine holds, from west to east, the bin sorter with its four SRAMs, the rasterizer, the kernel
  SRAM and load engine, the broadcast and coefficient buses with their pipeline registers, and the
  running sum of the tile results.
* The east strip holds the final rounding, packing and the output FIFO, next to the pix pins.
* Every SRAM is placed in R0, MX, MY or R180. ASAP7 is a FinFET process whose fins and gates run in
  one direction across the die, so a macro turned by 90 degrees could not be built once a real SRAM
  replaces the abstract. The spine height and strip width are sized with the unrotated macro
  (16.72 x 42.0 um).
* The tile's signals stay on M2 to M6. The top routes to M7, which runs vertically, so east-west
  traffic stays in the spine and M7 over the tiles carries mostly power. A third of the M7 tracks is
  reserved for the chip across the whole outline, drawn as evenly spread M7 routing blockages that
  the top's LEF leaves free.

Outline at RTL freeze
---------------------

The RTL was frozen at commit 764b7b7, and the outline follows from the placed tile. At 68%
utilization the tile's 16,513 cells (with the flops at their scan size) need a core of
66.85 x 66.96 um, 248 rows, which with its margins gives a tile of T = 69.012 x 69.120 um. The
top's M7 straps run every 10.8 um a net, and the tile column pitch must be a whole number of strap
periods so that every tile's M6 straps are fed at the same places. The smallest such pitch with a
channel of at most 10 um is 7 x 10.8 = 75.6 um, so the channels are 6.588 um.

The spine was first sized for the plan's formula alone (P = 49.1 um in run top-001), and global
routing overflowed between the spine SRAMs (42 um tall) and the tile pin edges, where every
broadcast, coefficient and result bit turns into a tile. A spine of 64.26 um left room for those
corridors. With channels c, the 2:1 shape needs 4T + 3c + S = 2 (2T + P), so S = 2P - 3c, about
108.8 um (109.188 um on the site grid). The west strip needs 57.456 um for the raster SRAM columns
and the feeder, so the east strip takes the rest.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - tile T
     - 69.012 x 69.120 um
   * - channels
     - 6.588 um (column pitch 75.6 um)
   * - spine P
     - 64.260 um
   * - strips S
     - 109.188 um (west 57.456, east 51.732)
   * - outline W x H
     - 405.000 x 202.500 um, 82,012.5 um2, 2:1
   * - M7 reservation
     - 2,110 of 6,328 tracks (33.3%) in 76 bands

Because the design came out at about half the planned size, the top's own logic fills only about
9% of its placement area. The outline is set by the tiles, the 2:1 shape and the routing corridors,
not by the top's cells.

One change was made after the freeze, in the bin sorter. The clock gate of the class registers
(u_front.u_sorter.u_class_gate) took as its enable the accepted word already classified as a
trapezoid or an end-of-tile word. That enable ran through eight levels of logic from the input
port's skid-slot select into a gate that is clocked about 200 ps ahead of the registers that launch
it, and it missed by 17.6 ps and 24.8 ps at global route (runs top-006 and top-007), closed only by
the repair on routed wires. The gate now opens for every accepted word. The class registers are
read only while class_valid is set, and class_valid still drops control and empty words, so the
ports see no difference. The enable now starts at registers a few gates away. It reads +199.7 ps at
placement, +50.7 ps after the tree and +35.5 ps at global route (run top-008), and the tile latency,
the tile period of 18,432 cycles, every bench run and the mutant scores are unchanged. The outline
and the limits above are not affected.

Spare cells
-----------

Both levels carry groups of spare cells, so that a logic fix after tape-out can be made in the
metal layers alone. A group is fourteen unused RVT cells around one TIELOx1 cell. Every input of
the group is tied to that cell, every output is left open, and the cells are marked dont_touch, so
repair, the tree builder and fill leave them alone. The two scan flops have their clock, D, SE and
SI pins tied, so they are outside the clock tree and outside the scan chains, and the clock gate has
CLK, ENA and SE tied.

The mix follows the synthesized netlists. The tile is mostly arithmetic (2,677 full adders, 1,330
XOR2 and 587 XNOR2 among 16,513 cells) around 3,823 flops and 2,522 small inverters. The top is
mostly state and selection (5,149 flops, 3,157 inverters, 209 clock gates, many AND, OR and
AO/OA gates, 353 NOR2, 331 AOI21 and 185 NAND2). A fix in either is most likely a flag, a state
bit, a compare or a select in the control and status logic, or one bit of a datapath. NAND2, NOR2
and inverters build any such function, AOI21 and OAI21 give an and-or in one cell (and a majority
in two), AO22 gives a two-way select, XOR2 gives a compare or a counter bit, and the BUFx4 drives
a long rerouted wire. Full adders are not spared: a change in a carry chain rewires many cells,
and XOR2 with AOI21 and OAI21 can rebuild one bit of it.

.. list-table::
   :header-rows: 1

   * - cell
     - in a group
     - area (um2)
   * - INVx2
     - 2
     - 0.117
   * - BUFx4
     - 1
     - 0.102
   * - NAND2x1
     - 2
     - 0.175
   * - NOR2x1
     - 2
     - 0.175
   * - AOI21x1
     - 1
     - 0.117
   * - OAI21x1
     - 1
     - 0.117
   * - AO22x1
     - 1
     - 0.131
   * - XOR2x2
     - 1
     - 0.160
   * - SDFHx1 (scan flop)
     - 2
     - 0.729
   * - ICGx1 (clock gate)
     - 1
     - 0.262
   * - TIELOx1
     - 1
     - 0.044
   * - group
     - 15 instances
     - 2.129

Groups are placed after global placement, from the placed cells. The tile takes a regular 4 x 4
grid over its core, one group at the centre of each 16.7 x 16.7 um square, so every cell lies within
about 17 um (Manhattan) of a group. The top's logic is spread unevenly along the spine, the strips
and the channels, so its groups go first at the centres of the APB slave (u_control.u_apb), the
status logic (u_control.u_status) and the load engine (u_control.u_load), and then one at a time at
the cell farthest from every group, until every cell lies within 55 um of one. The legalizer moves
each group's cells into free sites near its centre. The project's spare check holds the final
layout to this plan: the mix and ties of every group, no spare in a chain or on a clock net, every
cell within 20 um of a group at the tile and 60 um at the top, and spares at 1% to 2% of the logic
cells (buffers aside).

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - share of logic cells
     - area (um2)
     - farthest cell
     - utilization with spares
   * - rir_tile
     - 16
     - 240
     - 1.36%
     - 34.1
     - 18.3 um
     - core 71.5% placed, 78.9% routed (70.8% and 76.9% without)
   * - rir_top
     - 19
     - 285
     - 1.69%
     - 40.4
     - 59.0 um
     - own area 11.7% placed, 14.4% routed (11.5% and 14.8% without)

The top's group count follows its placement (19 in runs top-010, top-011 and release-3), and its repair
buffers, placed after the groups, can lie a little beyond the 55 um of the cover. Its utilization is counted over
its own placement area of 34,723 um2, the outline less the tiles and SRAMs. A fix uses the spares
through the ECO flow in the integration notes (section Spare cells and ECOs).

Power
=====

The tile has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The top adds M7
straps over the whole outline, which land on the tiles' M6 pins and are the top's own supply pins.
The 3% static drop budget is split, 1.5% inside the tile and 1.5% in the top, because the drops add.
The 1.6 GHz grade splits it 1.0% and 2.0%, because the top's drop follows the tiles' current.

Each level is fed where its supply really arrives. The tile's run is fed at the points where the
top's M7 straps land on its M6 straps, and the top's run at the points where the chip's grid feeds
its M7 straps, at the pitch that the integration notes state. Both are set as power sources in the
level's sign-off configuration. Each SRAM is analyzed at 3 mW. In the top's run each tile draws
the power of its own level's sustained workload (the sign-off default for a hardened block), so the
top's straps carry the tiles' current and not only the SRAMs'. The tile bench's workload run
therefore drives segments at the full rate of one per cycle.

Vt mix
======

RVT is the primary flavour, so flops, clock gates and clock buffers are RVT. Synthesis and repair
may use LVT and SLVT. A final stage on the routed database swaps cells back towards RVT wherever
setup at SS and hold at FF stay met. The project's own report counts each level's cells by flavour,
with fill, decap and taps aside. The targets are SLVT at most 32% and RVT at least 35% at every
level, with all slack met. The pipeline depth is chosen so that most of the datapath meets 678 ps
without SLVT. The 1.475 GHz levels meet the targets without the swap-back stage, and the 1.6 GHz
grade is the first to run it (The 1.6 GHz grade).

Throughput and the sizing parameter
===================================

LANES is 2. The schedule needs LANES to divide 64, so only 1 and 2 keep the tile time exact.
With two lanes a tile takes 18,432 cycles, 9 cycles per pixel per lane. The workload run of the top
bench measures tile_cycles as the steady interval between the first output words of consecutive
tiles and must read exactly 18,432.

The plan estimated about 38,000 cells a tile and 30,000 for the top's own logic. The first synthesis
(runs tile-001 and top-001) gave 16,513 cells a tile and 15,958 for the top, about 148,000 in all
instead of 334,000. Three lanes would come nearer. A trial synthesis of the tile at LANES = 3, in a
build folder of its own and with no change to the design, gave 22,687 cells (run lanes3-trial,
37% more), about 197,000 in all. The design stays at two lanes because three break the schedule.
A 64-pixel row then needs 22 lane groups, so a tile takes 12,672 cycles instead of 12,288 and
misses the throughput of LANES / 9 pixels a cycle, and a segment of eleven pixels can span three
raster words, which the two-bank read cannot serve. One lane would halve both the tile and the
throughput. The planned sizes are therefore about 17,000 cells a tile and 16,000 for the top, and
the locked cell limits (34,000 and 32,000) are twice these.

Revision 0x02
=============

Release 1.1 is revision 0x01. Revision 0x02, release 1.2, adds STATUS bit 4, SATURATED, because
the comparator could not tell a clamped intensity from a true 65535, and its ID reads
0x5249_5202. Parts of release 1.1 are taken to have their base layers made, so the change is a
metal-only ECO of release 1.1's top layout, made with the top's spare cells (the change
``saturated`` in ``eco/``). The tile does not change. The amplitude clamp inside the tiles is not
reported, since that would need a new tile pin, and the integration notes give software the
check on a kernel set that rules it out.

The change needs six registers, all from spare SDFHx1 flops, each named as the RTL names it.

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - place
     - function
   * - u_sum.clamp_flag[1:0]
     - clk
     - the spare group nearest stage 3
     - each lane's clamp in a valid lane group, registered
   * - u_sum.clear_delayed
     - clk
     - in the spine, on CLEAR's way east
     - CLEAR or the core reset, registered
   * - u_sum.saturated
     - clk
     - in the spine, on the way to the APB slave
     - the sticky bit, set by either clamp flag and cleared by clear_delayed
   * - u_control.u_apb.u_saturated_sync.stage1, stage2
     - pclk
     - at the APB slave
     - the two-flop synchronizer, reset by the APB reset

The clamp test ends the 24-bit carry-propagate add of stage 3 in the east strip, whose registers
keep about 44 ps of setup slack at SS, and CLEAR starts at the handshake's clear register in the
north-west, about 350 um away. On the first layouts of the change the sticky register's set path
ran from the clamp through about 200 ps of spare gates and wire and missed setup by 103.5 ps, and
CLEAR, carried on two spare BUFx4 over 266 um into the set and clear logic, missed by 5.5 ps. No
spare group lies within 40 um of the clamp, so each lane's clamp, qualified by the valid bit in
one gate, goes straight into a flop of the nearest group, CLEAR into a flop on its way east, and
the sticky register sits between them and the APB slave, which keeps the crossing short. Seen
from the ports SATURATED then follows a clamp and a CLEAR exactly as it would one cycle earlier,
which the interface specification gives. Each wire across the die starts at a flop and is carried
by spare buffers and inverter pairs of the groups along the spine, checked against the slew limit
by a placement query before the patch is built. The crossing from the sticky register to the
synchronizer is bounded by one core period with no hold check, like the other status bits, by the
synchronizer's new name.

Each new flop joins a scan chain of its clock beside a flop of that chain near it on an ungated
leaf of the same clock, so the new scan links see the skew of the old ones: the clamp flags join
chains 7 and 6, clear_delayed chain 1, the sticky register chain 2 and the synchronizer chain 8. A
flop shifts through its inverting output, so a chain that gains an odd number of flops inverts at
its scan output from this revision on. The integration notes give the new lengths and
polarities.

Parasitics and views of the hand-off
====================================

The top of release 1.1 was laid out on the tile's Liberty views as the layout flow writes them,
from the router's own extraction of the routed tile. Both releases must rebuild exactly, so the
1.475 GHz flow keeps that extraction as each level's SPEF and keeps those views for the top's
layout. The router's extraction is not sign-off's, though. On the grade's top it read sign-off's
worst ends 5 to 8 ps too well and others up to 21 ps too badly (run record grade-1600 003), and
a chip team that timed release 1.2's hand-off as release-9 wrote it read the top's worst
register-to-register path 6.6 ps below sign-off and the tile's 3.8 ps below (run record
release-10).

From release 1.4.1 the hand-off carries a second extraction of each final layout, made as sign-off
makes it (the kit's rules and cut resistances, in openroad), and the Liberty views written from
it, one corner a session (``make record``). The top's sign-off and the Liberty check read the tile
through these views of record, so the tile that the top sees has the parasitics that the tile's
sign-off timed. Flat timing reads no view: it times both netlists on sign-off's own parasitics. The layout itself and the views that the top was built on stay as they
were. The mode constraints are resolved for each corner from the hand-off's own netlist and SPEF
in the timer that sign-off runs, so each names the register that sign-off counts the port budgets
from at that corner.


Release 1.5
-----------

Release 1.5 keeps revision 0x02 and repairs its behaviour at the two resets (Kernel store and
load, Resets, and the interface specification). It is a second metal-only ECO, ``reset-repair``,
made on release 1.2's layout, since the base layers stay those of release 1.1. Each changed
register keeps its old logic and gains one term, so that the spare gates sit behind the old
nets: the request's synchronizer takes the load record as its reset value, and a new register,
``saturated_enable``, holds SATURATED at 0 around a core reset, which leaves the clamp flags and
the clamp's path in stage 3 as they were. The change takes three spare flops (the slave reset's
synchronizer and ``saturated_enable``) and 29 spare gates and repeaters.

The 1.6 GHz grade
=================

The 1.6 GHz grade is revision 0x02 closed at 625 ps at SS, in the same slot as release 1.1: the
same outlines, pins, macro places, channels and reserved M7 bands, and the same 14-cycle tile
latency. It is built from a copy of the project that carries the changes ``saturated`` and
``reset-repair`` in its sources (``grades/1600``), so the 1.475 GHz levels and releases 1.2 and
1.5 stay as they are. Its top is laid out again by its flow for each change, since it has no
made base layers to keep. pclk (10 ns),
the scan shift clock, the uncertainties and the port budgets do not change, so the core logic and
the internal crossings lose 53 ps a cycle, while the polygon, intensity and APB budgets keep their
absolute values. Every crossing and reset path is bounded by the new period, 625 ps.

Trial
-----

The trial built both levels through the clock tree and global route with SLVT in the libraries
(run record grade-1600 001). Synthesis maps by slack with all three flavours. It took 19.2% SLVT
in the tile and 10.7% in the top's own logic, and estimated both short of 625 ps by 13 and 15 ps.
When the layout's repairs were also free to use SLVT, the tile's share rose to 33% after the
tree and 41% at global route (RVT 47.6%), against a cap of 32%, which confirms the known risk. When
the repairs could not add SLVT, they swapped most of synthesis's SLVT cells to LVT, and the tile
still met 625 ps at global route (+9.3 ps, hold +8.5 ps), with 6.7% SLVT after the tree.

The worst paths by class at global route were these (setup at SS, the stage's own timer):

.. list-table::
   :header-rows: 1

   * - level
     - class
     - slack
     - how it closes
   * - tile
     - square (accumulator into stage 7)
     - +6.8 ps
     - LVT and sizing; stage 7 keeps its one-buffer-late clock
   * - tile
     - multiply and adder trees
     - +9.7 ps
     - LVT and sizing
   * - tile
     - weight
     - +10.5 ps
     - LVT and sizing
   * - tile
     - accumulators
     - +31.4 ps
     - nothing needed
   * - top
     - broadcast into the tiles
     - -21.7 ps
     - repair on the routed wires (+6.2 ps routed), placement of the last stage in the spine
   * - top
     - bin sorter (input count into the class registers)
     - -10.3 ps
     - repair on the routed wires
   * - top
     - pix_ready into the output register's clock gate
     - +3.6 ps
     - repair on the routed wires
   * - top
     - polygon inputs into the edge registers
     - +8.6 ps
     - faster flavours in the threshold stage (below)
   * - top
     - halo read (SRAM read, bank mux, feeder register)
     - +15.8 ps
     - nothing needed
   * - top
     - sum's 24-bit add
     - +26.5 ps
     - nothing needed
   * - top
     - coefficient load, tile outputs, output ports
     - +45 ps or more
     - nothing needed

No class needed a change of RTL, so the grade has no RTL change and no retiming. The
global-route estimate of the top read up to 28 ps below the result after routing, as at 678 ps.

Two classes showed only in sign-off (run record grade-1600 002). Sign-off times a flop's scan
input in functional mode at the core period, whatever scan_en holds, and at 625 ps one scan
link across the spine missed by 107 ps, so the grade's layout constraints time the scan links at
the core period too and keep seven periods only for the paths from the test pins. And the
polygon inputs, padded for hold by the flow's repairs, missed setup by up to 2.6 ps while
sign-off found their hold met by 41 ps. Their budgets count from a register at the mean clock
arrival, and the flow chose it once, on the tree step's estimate, and kept it through routing,
where it lay 12 ps before the mean at SS and 5.6 ps at FF (run record grade-1600 003). The
grade's repairs on global-route and routed wires therefore read the constraints again first,
and after the repair on global routes the hold buffer next to each input's first gate is taken
out where hold at every corner keeps the margin without it. In release 1.3.1 (run release-8) the
polygon inputs went from 481 to 393 buffers, and their hold in sign-off from +34.0 to +27.5 ps.

Threshold voltages in the grade
-------------------------------

SLVT is a plan. Synthesis may place it where its slack estimate asks, and the layout's repairs
may not add any (``LAYOUT_DONT_USE``), so a level's SLVT share can only fall until routing. A
last stage on the routed database then first takes, on each path under the level's margin (tile
10.5 ps, top 12.5 ps), the cell with the longest stage delay one flavour faster, as long as the
level's SLVT share stays under 30%, and then swaps every LVT and SLVT cell outside the clock
network one step towards RVT, most slack first, wherever the worst setup slack through the cell
stays at the margin. Hold at FF only gains from a slower data cell, and the
stage checks that it does not fall below the lesser of its value before and the level's hold
margin. The cells keep their footprint and pins, so no wire moves. The stage times on the
routed report's parasitics, which are extracted as sign-off extracts them, and each margin is the
10 ps of setup that sign-off keeps at both grades plus the most that the stage read above
sign-off on the level's ten worst endpoints by either reading: +0.11 ps in the tile and +2.03 ps
at the top's inputs, which the stage sees before the final stage's metal (run record grade-1600
003). The views of a level with the stage are written from the same extraction. The SLVT budget of each level
is the 32% cap less what the trial showed synthesis takes, about 20% in the tile and 11% in the
top, so both levels keep at least a third of the cap in hand. The swap-back's worth is the Vt
mix and leakage at SS, not the drop, since leakage at TT is under 0.1% of the power in this kit.

Clock trees and power
---------------------

Release 1.4 rebuilds both levels' trees for latency and prices area lower in the repairs, so
that the grade's tile draws what release 1.2's tile draws scaled by the clock. The function,
outlines, pins, macro places, reserved bands and limits are those of release 1.3.1, and release
1.2 stays as built.

The tile's tree is built with LVT buffers (BUFx4 to BUFx24, the largest at the root) and leaf
clusters of up to 64 registers within 60 um, aimed at a 50 ps slew, so that fewer and larger
leaf buffers drive the registers. At SS an RVT buffer stage costs 40 to 50 ps, and the tree with
RVT buffers reached no register before 231 ps. The stage 7 registers keep their clock one BUFx4
late: the 5% derates act on the gated branches that launch and capture do not share, which are
shorter on the new tree, and the stage 7 registers lie 14.6 ps after the others' mean (16.6 ps in
release 1.3.1). Splitting the clock gates by register group and building the upper levels by
hand were tried and dropped, since the large gates drew more clock power and the hand-built
levels were not balanced by the tree builder (run record grade-1600 004).

The top's own tree is built with LVT buffers too, without the tile pins. The tree builder would
balance each tile pin by the tile's latency at the fourth level of an H-tree whose upper levels
run from the port to the middle of the die and back, and then pad the top's registers to the
tiles'. Instead the tile pins take their clock from the port over a trunk of their own: an LVT
BUFx24 at the port, one every 110 um towards the middle of the pins, and then halves of the pins
down to pairs, each pair driven by its own buffer. The tiles' registers lie at the pin's arrival
plus the tile's own latency, which the SS view's clock tree paths give at the pin's slew. The
early side then waits behind RVT delay buffers in front of its first cell until the top's
registers lie 12 ps after the tiles' by the mean on the tree's estimate, which sign-off's
extraction reads as +2.5 ps at SS and -7.6 ps at FF, inside the clock check's bounds of -10 to
+15 ps and -10 to +10 ps. A clock gate high in the tree gets its clock long before its registers,
so a gate whose enable keeps less than 10 ps at SS after the tree is moved down by a buffer in
front of its clock pin. One is: u_output.u_output_gate, whose enable comes from pix_ready by its
port budget.

The repairs price area at 3% for 1% of the period, not 20%. At 20% the repair behind the tree
took release 1.3.1's tile from 1,204 repair buffers to 3,606, which drew 4.0 mW of its 18.6 mW.
At 3% it prefers a faster flavour to a buffer, and the tile closes at the threshold stage's
margin with 2,442. The router's own power recovery changed no cell, and spending spare slack in
setup repair raised the power, so no cell is sized down by its slack. No cell changes size after
detailed routing, so the threshold stage stays last on a fixed extraction. The tile's port paths
keep over 160 ps inside the tile, since only paths under their margin are repaired, and their
hold buffers are those that the tile's own hold budget asks for (261 on seg_data and 217 on
coef_data).

.. list-table:: Targets of the grade's trees and power, sign-off's figures and the clock check's
   :header-rows: 1

   * - figure
     - release 1.3.1
     - target
     - release 1.4 (run top1600-013, tile1600-014)
   * - tile power at TT, tile run
     - 18.62 mW
     - at most 17.55 mW
     - 17.53 mW
   * - tile registers from the tile's pin at SS
     - 235.1 to 260.6 ps
     - at most 190 ps
     - 194.8 to 218.7 ps, open
   * - every register of the renderer at SS
     - 464.9 to 512.0 ps
     - at most 420 ps
     - 409.3 to 452.1 ps, open
   * - register skew, tile SS / FF
     - 25.5 / 15.7 ps
     - no larger
     - 23.8 / 15.2 ps
   * - register skew over both levels SS / FF
     - 53.6 / 41.3 ps
     - no larger
     - 42.8 / 27.2 ps

Two targets are open. The tile's registers lie at 195 to 212 ps and the stage 7 registers at
219 ps, against 190: with the tree builder's balancing, five to seven LVT stages remain. The
renderer's latest registers are the output registers behind the moved clock gate, at 452.1 ps,
and the tiles' registers reach 441.5 ps, because the tile pins lie up to 324 um from the port,
behind five LVT stages of the trunk, at 227 to 235 ps. The stage margins stay at 10.5 and
12.5 ps. The tile's tables ask for 10 + 0.07 ps, the top's for 10 + 0.61 ps, so the top keeps
1.5 ps more than its tables ask, which shows in its setup slack; lowering it is left open.

Drop
----

The top's drop follows the tiles' current, about 0.087% per mW of tile power (run record rir_top
009). At 625 ps the tile's trial power was 18.9 mW against 16.2 mW, so the top's 1.41% was
estimated at about 1.65%, with each SRAM at 3.3 mW, within the top's 2.0% share. The tile's own
drop stays near 0.6%, within its 1.0% share. The grade's sign-off gives the measured figures.

CI with the grade
-----------------

CI runs three lanes side by side: the function checks (two jobs), the 1.475 GHz levels and the
grade's levels, each grade level through routing with its routing gate, drop-in, floorplan,
equivalence, scan, reset, Vt and clock checks and the early sign-off. With 5 threads in each
layout lane CI took 30.4 minutes alone on the machine (run ci-009), of which the grade's lane
took 12 and the 1.475 GHz lane, with the change of release 1.2 and its sign-off, all 30. Giving
that lane 7 threads and the grade's 3 made the run longer (run ci-010), because the three lanes
already fill the machine's cores, so both layout lanes keep 5. The function lane also runs the
change's CLEAR race alone at 625 and 678 ps, about 5 seconds each. Run ci-012 (57 steps) took
24.3 minutes at low priority beside a release run. With release 1.4's trees (run ci-013, 58
steps, the power split's cases among them) the grade's lane took 25 minutes and the whole run 42.7
minutes at low priority beside a release run, of which the 1.475 GHz lane took all. The run table
gives each run's time.

Verification
============

The reference model (model/) computes the output words and status from the input words and the
kernel SRAM image, and one tile's weighted magnitudes from its segments and coefficients, bit for
bit. It writes the benches' input and expected files into tests/cases/.

The top bench and the tile bench are self-checking and written from this specification and the
interface specification. The top bench's workload run renders at least three tiles back to back,
reports tile_cycles and lanes, and gives the activity for power. The tile bench reports
tile_latency. The design review table lists the run that covers each finding.
