=====================================
Boatbill-RIR interface specification
=====================================

This document gives everything that is seen at the ports and registers of rir_top and rir_tile,
fully enough to verify the design from. Formats and arithmetic are those of the specification.
All signals are active high unless the name ends in _n. A transfer on a valid/ready link happens
on a rising clk edge where both valid and ready are high.

rir_top ports
=============

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 14 46

   * - port
     - dir
     - width
     - clock
     - function
   * - clk
     - in
     - 1
     -
     - core clock, 678 ps
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - poly_valid
     - in
     - 1
     - clk
     - a trapezoid or control word is offered
   * - poly_ready
     - out
     - 1
     - clk
     - the renderer takes the word
   * - poly_data
     - in
     - 64
     - clk
     - trapezoid or control word
   * - pix_valid
     - out
     - 1
     - clk
     - an output word is offered
   * - pix_ready
     - in
     - 1
     - clk
     - the comparator takes the word
   * - pix_data
     - out
     - 64
     - clk
     - four 16-bit intensities
   * - pix_last
     - out
     - 1
     - clk
     - the word is the last (1024th) of its tile
   * - pclk
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to clk
   * - presetn
     - in
     - 1
     - async
     - APB reset, active low
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     - APB control
   * - apb_paddr
     - in
     - 12
     - pclk
     - byte address
   * - apb_pwdata
     - in
     - 32
     - pclk
     - write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - read data
   * - apb_pready
     - out
     - 1
     - pclk
     - transfer complete
   * - apb_pslverr
     - out
     - 1
     - pclk
     - transfer failed, with no effect
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in func
   * - test_mode
     - in
     - 1
     -
     - test mode, 0 in func
   * - scan_in, scan_out
     - in, out
     - 9 each
     - clk, pclk
     - chains 0 to 7 in the clk domain (chain k through tile k), chain 8 in the pclk domain

Every output comes from a register, and every input goes straight into a register except
pix_ready, which drives the output register's load enable. The resets go into synchronizers, and
scan_en and test_mode are static controls that drive the scan flops and the clock gates' test
enables directly. The budgets at the ports, counted from
the mean clock arrival at the registers, are 270 ps for poly_*, 305 ps for pix_* and 5 ns for
apb_*, input and output, in func mode.

Polygon link
------------

The renderer accepts one word per cycle while it has room. poly_valid may fall before its word is
taken. poly_ready can fall for several cycles when a trapezoid spans several bins (one cycle per
extra bin) and when both bin buffers are in use. Words of one tile are followed by the end-of-tile
word. A tile may be empty. A word never needs the next word to be processed, and a tile's output
starts without further input once its end-of-tile word is accepted and the buffers ahead of it are
free.

Output link
-----------

Words leave in raster order, row y = 0 first, x increasing, four pixels a word. pix_data holds
pixel x = 4m + k of the row in bits [16k+15:16k] for word m of the row, and pix_last marks word
1023 of each tile. A word stays on pix_data with pix_valid high until it is taken. The comparator
may hold pix_ready low for any time, and the renderer then stops the feeder once its eight credits
are used, without losing or repeating a word.

APB registers
=============

APB3 transfers with a setup and an access phase. The bus inputs are registered at the edge like
every other input, so reads and writes of the plain registers complete after one wait state, in the
second access cycle. A high-half kernel write or a CLEAR waits on apb_pready until the core has
acknowledged it. While the core is out of reset, it completes more than 3 clk cycles plus 4 pclk
cycles and at most 4 clk cycles plus 5 pclk cycles after the edge that registers its setup phase
(psel high, penable low). At the rated clocks that is four wait states, three more than a plain
write. The bounds hold when the previous high-half write or CLEAR completed at least four pclk
cycles before that edge, as in a kernel write with its low half, and at the rated clocks also for
such transfers back to back. paddr[1:0] are ignored, since every register is 32 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 58

   * - address
     - register
     - access
     - contents
   * - 0x000
     - ID
     - RO
     - 0x5249_5202 in revision 0x02 (release 1.2), 0x5249_5201 in revision 0x01. The low byte
       is the revision.
   * - 0x004
     - CONTROL
     - WO
     - bit 0 LOAD: 1 requests a kernel load. Bit 1 CLEAR: 1 clears POOL_OVERFLOW, BAD_WORD,
       OVERFLOW_TILE and, in revision 0x02, SATURATED. Reads 0.
   * - 0x008
     - STATUS
     - RO
     - bit 0 LOAD_PENDING, bit 1 POOL_OVERFLOW, bit 2 BAD_WORD, bit 3 CORE_READY, bit 4
       SATURATED (revision 0x02; bit 4 reads 0 in revision 0x01)
   * - 0x00C
     - OVERFLOW_TILE
     - RO
     - bits [15:0]: number of the tile of the first pool overflow since CLEAR or the core reset
   * - 0x010
     - CONFIG
     - RO
     - bits [3:0] LANES (2), bits [7:4] tiles (8), bits [15:8] tile latency (14)
   * - 0x800 to 0xFFF
     - KERNEL
     - WO
     - kernel SRAM word paddr[10:3] (kernel paddr[10:8], word paddr[7:3]), low half at
       paddr[2] = 0 and high half at paddr[2] = 1. Reads 0.

Unused register bits read 0. A write of 1 to both LOAD and CLEAR does both.

.. list-table:: Transfers that complete with pslverr and have no effect
   :header-rows: 1
   :widths: 50 50

   * - transfer
     - reason
   * - any address outside the map, read or write
     - unmapped
   * - a write to ID, STATUS, OVERFLOW_TILE or CONFIG
     - read-only
   * - a KERNEL write (either half) or a LOAD while LOAD_PENDING is 1
     - the set being loaded must not change
   * - a high-half KERNEL write, LOAD or CLEAR while CORE_READY is 0
     - the core is in reset

A refused transfer completes like a plain one.

LOAD_PENDING rises with the LOAD write and reads 1 until the load has finished and its handshake has
closed. It falls no earlier than 224 clk cycles after the edge that registers the LOAD write's setup
phase, and later when the load waits for the end of a tile. On an idle core at 1.475 GHz and a 10 ns
pclk it falls 18 or 19 pclk cycles after the write completes. The core keeps a record of every LOAD
that it has taken until the load's handshake has closed, and neither reset clears it. Such a load is
done with the set written before it whatever resets follow, and LOAD_PENDING reads 1 until it has
finished, also after presetn. A core reset just as the copy ends can run the copy a second time, of
the same set, and LOAD_PENDING stays 1 through it. CORE_READY is 0 while the core is in reset and
for 32 clk cycles after, as seen through a two-flop synchronizer. A core reset clears POOL_OVERFLOW,
BAD_WORD, OVERFLOW_TILE and SATURATED.

A read returns the status as the APB slave has sampled it. CORE_READY, BAD_WORD, SATURATED and the
core's load activity, which LOAD_PENDING includes, are taken at the pclk rising edge one period
before the edge that registers the read's setup phase. POOL_OVERFLOW and OVERFLOW_TILE are taken one
pclk edge earlier. A change in the core is therefore seen by every read whose setup phase is
registered at the second pclk edge after it or later, and at the third for POOL_OVERFLOW and
OVERFLOW_TILE.

SATURATED (revision 0x02)
-------------------------

SATURATED tells the comparator that an intensity was clamped, since a clamped pixel and a true 65535
read alike on pix_data. The sum's stage 3 computes each lane's rounded intensity, the sum of the
eight weighted magnitudes plus 2^23, shifted right by 24, and clamps it to 65535 when it is larger.
SATURATED is a sticky bit in the core. Each lane's clamp is registered beside stage 3, so the bit is
set at the rising clk edge after the one that loads a clamped intensity of a valid lane group into
stage 3. A core reset clears it at the fourth rising clk edge after rst_n falls, the edge at which
the outputs fall, and it stays 0 while the reset lasts. A rounded intensity of exactly 65535 is not
a clamp and leaves the bit alone, so a sum of at most 65535 x 2^24 + 2^23 - 1 never sets it. The bit
covers the intensity only. The amplitude clamp inside the tiles is not reported, and the integration
notes give the check on a kernel set that rules it out.

At the output, the edge that sets SATURATED comes at least one clk cycle before the word with the
clamped pixel is first presented on pix_data. It is exactly one cycle when the clamped pixel is in
the word's upper lane group (pixels 2 and 3), the output FIFO is empty and pix_valid is low or
pix_ready high. A clamp in the lower lane group (pixels 0 and 1) sets the bit at least one more
cycle ahead of its word.

The APB side reads SATURATED through its own two-flop synchronizer on pclk and samples it like
CORE_READY. A read whose setup phase is registered two or more pclk edges after the word with the
clamped pixel left pix_data therefore reads bit 4 as 1. The bit stays 1 until CLEAR or a core reset.
CLEAR reaches the sum through one more register as well, so it clears SATURATED at the clk edge
after the one at which it clears POOL_OVERFLOW and raises the acknowledge. A clamp loaded into stage
3 at the edge where CLEAR clears POOL_OVERFLOW therefore sets SATURATED at the same edge where CLEAR
would clear it, and the bit stays set. That is one clk period, against at least one pclk period
before the acknowledge is seen through its synchronizer, so a STATUS read that starts after the
CLEAR transfer has completed reads 0 unless another clamp has happened since. presetn does not clear
SATURATED.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - APB kernel write and load engine at the kernel SRAM
     - cannot meet: writes are refused while LOAD_PENDING is 1, and LOAD_PENDING covers the whole
       load. If they met, the load engine would win and the write would wait.
   * - LOAD while the feeder is in the middle of a tile
     - the load waits for the end of that tile's segments, then holds the feeder. The tile's
       output words are not changed. A feeder that has changed to the next tile's buffer is in
       the middle of that tile, even before its first segment, so a load can wait for a whole
       tile while the output is stalled.
   * - LOAD while the feeder is idle
     - the load starts at once and holds the feeder until it is done. Because it starts at
       once, the first word of a tile that becomes ready during the load comes out the same
       number of clk cycles after the LOAD write every time, to within two cycles of
       synchronizer uncertainty.
   * - bin buffer swap
     - the sorter hands a buffer to the rasterizer at end-of-tile, and takes the other buffer if it
       is empty, otherwise poly_ready stays low until the rasterizer returns one
   * - raster buffer swap
     - the rasterizer starts writing a tile only into a free buffer. The feeder changes buffers in
       the cycle after a tile's last segment if the next buffer is full, otherwise it waits.
   * - several bins of one trapezoid on a full pool
     - each bin's entry is kept or dropped on its own by the page rule
   * - CLEAR and a pool overflow in the same cycle
     - the overflow wins, so the status bit stays set
   * - CLEAR and a clamped intensity in the same cycle (revision 0x02)
     - the clamp wins, so SATURATED stays set. Both reach SATURATED one clk cycle later than a
       clamp reaches stage 3 and CLEAR reaches POOL_OVERFLOW
   * - core reset and a clamped intensity (revision 0x02)
     - the reset wins. SATURATED is 0 from the fourth rising clk edge after rst_n falls to the
       fourth after rst_n rises, and the reset empties the sum's pipeline, so no lane group from
       before the reset sets it afterwards
   * - LOAD and CLEAR written together
     - both happen

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - event
     - outcome
   * - rst_n falls
     - poly_ready, pix_valid and pix_last are 0 from the fourth rising clk edge after rst_n falls
       at the latest, and stay 0 while rst_n is low
   * - rst_n rises
     - poly_ready rises at the fourth rising clk edge after rst_n rises. A word offered in the
       first cycle that poly_ready is high is accepted and starts tile 0.
   * - rst_n during a kernel write or CLEAR
     - the transfer keeps waiting, and the write or CLEAR is performed once the core is out of
       reset, then the transfer completes
   * - rst_n during a load
     - the core keeps its record of the load. A copy that the reset cut, or that had ended before
       the handshake closed, starts again from its first word once the core is out of reset, and
       LOAD_PENDING stays 1 until the load has finished.
   * - presetn low
     - apb_pready and apb_pslverr are 0 from the fourth rising pclk edge after presetn falls, and
       while presetn is low. The core keeps running. SATURATED (revision 0x02) keeps its value.
   * - presetn during a kernel write, a CLEAR or a LOAD write
     - the word may or may not reach the SRAM, the CLEAR may or may not take effect, and the load
       may or may not happen
   * - presetn during a load
     - the core finishes the load. LOAD_PENDING reads 1 after presetn until the load has
       finished, so kernel writes and LOAD complete with pslverr meanwhile and no word of the
       load's set changes.
   * - rst_n and presetn low together
     - a reset of both sides cannot tell whether a load was owed, so the core owes one when it
       sees the APB slave in reset while it is itself in reset. That is certain when both pins are
       low together for at least five pclk cycles, as at power-up. Once out of reset the core
       loads the set that the kernel SRAM holds, and LOAD_PENDING reads 1 until that load has
       finished. The slave's reset reaches the core through a two-flop synchronizer on clk that
       the core reset does not reset. With pclk as fast as clk, a presetn pulse of a few pclk
       cycles near the end of the core reset can make LOAD_PENDING read 0 and then 1 while
       CORE_READY reads 0.
   * - first APB access after presetn rises
     - after a presetn that is low at two or more rising pclk edges, the slave decodes its first
       transfer at the seventh rising pclk edge after presetn rises at the earliest, once every
       synchronizer holds a sampled value. A transfer whose setup phase
       is registered at the sixth edge or earlier is handled as if registered at the sixth. A
       plain transfer then completes at the eighth edge, with up to six wait states, and at the
       rated clocks a high-half write or CLEAR at the eleventh, with up to nine. A read so held
       samples CORE_READY, BAD_WORD, SATURATED and the load activity at the fifth edge and
       POOL_OVERFLOW and OVERFLOW_TILE at the fourth, so it returns valid values. After a presetn
       that is low at one rising pclk edge only, the slave's reset acts at the third edge after
       presetn rises, and a transfer whose setup phase is registered at the first edge is
       decoded before it. A plain transfer then completes at the third edge, and a high-half
       write or CLEAR is cut by the reset and completes as the first transfer. A transfer
       registered at the second edge or later is handled as after a longer presetn. A LOAD
       decoded before the reset is taken if the core samples its request in the one pclk cycle
       before the reset clears it. At the rated clocks that cycle holds at least 14 clk edges.
       With pclk as fast as clk it holds one, and if that sample resolves to 0 the load is lost
       although the write completed without pslverr.

rir_tile ports
==============

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - port
     - dir
     - width
     - function
   * - clk
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - synchronous reset, active low, registered in the top
   * - seg_valid
     - in
     - 1
     - a segment is on seg_data
   * - seg_row
     - in
     - 4
     - kernel row of the segment in the next cycle
   * - seg_last
     - in
     - 1
     - the segment is row 8, the last of its lane group
   * - seg_data
     - in
     - 80
     - ten pixels, pixel m in bits [8m+7:8m]
   * - coef_load
     - in
     - 1
     - write coef_data into coefficient word coef_addr
   * - coef_addr
     - in
     - 5
     - coefficient word, 0 to 27 used
   * - coef_data
     - in
     - 64
     - coefficient word
   * - mag_valid
     - out
     - 1
     - one-cycle pulse with a lane group's results
   * - mag_data
     - out
     - 88
     - lane l's weighted magnitude in bits [44l+43:44l]
   * - scan_en, test_mode
     - in
     - 1 each
     - as at the top
   * - scan_in, scan_out
     - in, out
     - 4 each
     - the tile's four chains

The widths are those of LANES = 2: seg_data is 8(LANES+8) bits and mag_data 44 LANES bits.

Segments
--------

A lane group is nine segments with seg_row 0 to 8 in order, seg_last with row 8. seg_row is sent
one cycle early: its value in cycle t is the row of the segment with seg_valid in cycle t+1. Lane
groups may follow back to back or with gaps. Lane l of the group gives

  A_l = sum over i, j of pixel_i[l+j] * c[i][j]

and mag_valid rises 15 cycles after the cycle with seg_valid and seg_last, with
mag_data = w * |round8(A_l)|^2 per lane. mag_data is defined only while mag_valid is 1. The
latency figure of the specification (14) is this port count minus one.

Coefficients
------------

coef_load writes coef_data into word coef_addr. Words 0 to 26 hold three coefficients each:
word k holds row k / 3, and slot s (0 to 2) holds column 3 (k mod 3) + s in bits [20s+19:20s],
with the real part in [20s+9:20s] and the imaginary part in [20s+19:20s+10]. Bits [63:60] are
ignored. Word 27 holds the weight in bits [11:0]. Words 28 to 31 are ignored. A write applies to
lane groups whose first segment arrives at least two cycles after it. Results of a lane group that
is in the tile during a write are undefined, and the top never does this. Coefficients are not
reset.

Tile reset
----------

rst_n is synchronous. One cycle with rst_n low clears every lane group in flight, so no mag_valid
follows from segments sent before it, and mag_valid is 0 from the cycle after the reset edge.
Segments may start in the first cycle after rst_n rises.
