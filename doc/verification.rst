============
Verification
============

The tile and the top each have a self-checking testbench written from the specification and the
interface specification. The tile bench drives segments and coefficient writes and compares every
mag_valid pulse with its own model of the arithmetic and with the reference model's vectors. The
top bench renders the reference model's cases through the polygon link and the APB slave and
compares every output word. The sign-off command's mutant check runs both benches against
single-bit changes of the RTL, and a mutant that survives gets a directed test wherever the ports
can show it.

Two survivors of the first draw were answered that way. The carry of weight 2^30 in the tile's
magnitude tree is set only by a few large amplitude pairs with unequal parts (for example 32767
and 10489), so the saturate run of the tile bench now also sweeps kernels of taps (511, -160)
and (-512, 170) across the levels where the magnitude passes 2^30. The feeder's quiet counter
decides how soon a load may start when the feeder is idle, so the idle_load run of the top bench
starts eight loads at different times after a core reset, each with an empty tile waiting behind
it, and checks that the tile's first word always comes the same number of cycles after the LOAD
write.

Mutants that survive
====================

Three mutants change nothing at the ports under any input. The mutant check's own proof stays
undecided on them, so they are counted as survivors.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - level
     - mutant
     - why no port shows it
   * - tile
     - test_enable stuck at 1 on the SE pin of the stage-3 clock gate
     - stage 3 loads every cycle, but its registers are read only in the cycle after a valid load
   * - tile
     - valid[5] stuck at 1 in the stage-6 clock enable (valid[5] & last[5])
     - stage 6 reloads the total that it already holds, and stage 7 takes it only on valid[6]
   * - top
     - lost reset of raster_write in the rasterizer
     - the stray write lands in a raster buffer that the next tile overwrites before it is read

Stage-3 clock gate
------------------

With its test enable high, the stage-3 gate of the tile passes every clock edge, so the stage-3
registers (the amplitude trees' carry-save pairs and the first and last row flags) load in every
cycle instead of only when valid[2] is set. The valid bits move one stage a cycle, and stage 4
reads stage 3 only at the edge after stage 3 has loaded a valid segment. At that edge the
free-running registers hold what they loaded one edge earlier, which is that same segment.
The extra loads in empty cycles are never read, and the change costs only power.

Stage-6 clock enable
--------------------

With valid[5] taken as 1, the stage-6 enable is last[5] alone. last[5] stays high after the last
row of a lane group has passed stage 5, until the next segment reaches stage 5. While it stays
high, stage 5 holds its total, so stage 6 keeps rounding the same total into the same value. When
the next group's first row enters stage 5, stage 6 still sees the old total at that edge, and
last[5] falls with it. A core reset that cuts a group while its last row is in stage 5 lets stage 6
take the cut group's total, but valid[6] is cleared, so stage 7 never loads it, and the next group
overwrites stage 6 before stage 7 reads it. The valid chain computes valid[6] on its own, and
stage 7 loads only on valid[6], so mag_data changes in exactly the same cycles and to the same
values.

Both tile mutants were also run through all ten tile runs with mag_valid and mag_data printed in
every cycle, from the all-ones start and from random starts with five seeds. The traces are the
same as those of the unchanged design, between pulses and through the resets too.

Rasterizer write request
------------------------

Without its reset, the raster_write register keeps loading "state is Write" at the reset edge.
A core reset of two cycles or more hides this, because the raster store is still in reset in the
next cycle and drops the request, and the rasterizer is idle by then. A reset of exactly one
cycle that arrives while the rasterizer writes a row sends one more write request. The raster
store, now out of reset, writes that word of the interrupted tile into raster buffer 0. After any
core reset, however, the rasterizer and the raster store both start at buffer 0, the next tile
writes all 72 rows of nine words into it before raster_done marks it full, and the feeder reads
only full buffers. The stray word is therefore overwritten before anything reads it. The
raster_done register keeps its reset, so a one-cycle reset can never mark a buffer full.

To look for a visible effect, a trial run queued ten empty tiles after a one-cycle core reset and
swept a second one-cycle reset over the twelve cycles around the rasterizer's hand-back of its
first bin buffer, so that it fell on the last row's writes and on the hand-back itself. No output
word appeared with the mutant, and the sweep was left out of the bench because it catches nothing.
