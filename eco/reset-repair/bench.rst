Top testbench for the reset repair
==================================

The change's top testbench is the bench of ``saturated`` with ``tests.patch`` applied to a copy
of the sources that carries that change (``patch -p1`` from its root). The patch adds six parts
to ``tb/top/rir_top_tb.sv`` and two runs that hold them to ``design.json``, since the sign-off
takes at most twelve bench runs: ``+test=load_resets +seed=11`` runs the four load parts in turn
and ``+test=reset_status +seed=15`` the other two. ``+part=NAME`` runs one part alone. Each part
is called from one place, because the sign-off's Verilator emits a task's static lambdas twice
when the task is called from two, and no part uses ``wait fork``, which it miscompiles. It adds no vectors, because
each run writes its own kernel set, sends one or two fixed trapezoids and computes the words it
expects. The released runs and their expectations do not change.

Kernel sets and expected words
------------------------------

The four load runs use two kernel sets, A and B. They share words 1 to 26 of every kernel and
differ in word 0 and in the weight (word 27). A run writes all 224 words of A once, and before
each LOAD it turns the kernel SRAM into the other set with 16 word writes, so every load has to
change what the tiles hold. The tile that checks a load is fully covered (x and y from 0 to
1152). Every pixel then reads the same intensity, which the bench computes from the taps: for
each kernel and part, 255 times the sum of the 81 taps, rounded with a shift of 8 and
saturated, then squared, weighted, summed over the kernels and rounded with a shift of 24.
Each kernel adds between 222 and 1,948 to it, so a tile that kept a word of the old set
changes every output word.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - tiles hold
     - intensity
     - word
   * - set A
     - 6,139
     - ``17fb17fb17fb17fb``
   * - set B
     - 7,471
     - ``1d2f1d2f1d2f1d2f``
   * - set B with A's weight of kernel 7
     - 6,540
     - ``198c198c198c198c``
   * - set A with B's weight of kernel 7
     - 6,958
     - ``1b2e1b2e1b2e1b2e``

As soon as STATUS reads LOAD_PENDING 0 and CORE_READY 1 after a load, the run writes the
other set's weight of kernel 7 into the SRAM and sends no new LOAD. A copy that runs after
that write shows up in the last two rows. The run then checks the first eight words of a fully
covered tile and ends it with a core reset, so that the next LOAD finds the feeder idle.

``first_access`` loads kernel 0 with every tap at 511 + 511j and weight 4095, and gives the
other kernels weight 0. Every pixel of a fully covered tile then clamps and reads 65535.
``saturated_reset`` gives every kernel taps of 511 + 511j in column 8 of every row and weight
4095, and sends a stripe over raster columns 10 and 11 (x from 160 to 192, y from 0 to 1152).
Pixels 2 and 3 of word 0 of every row clamp, and every other pixel reads 0. The reference
model gives the same words for the four rows of the table, the clamped tile and the stripe,
and it sets POOL_OVERFLOW, BAD_WORD, SATURATED and OVERFLOW_TILE 1 for the two tiles of
``first_access``. We ran it once on these inputs, outside the bench.

New runs
--------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - plusargs
     - rule
     - what the run does and checks
   * - ``+test=held_load_resets +seed=11``
     - interface specification, Resets (rst_n and presetn during a load) and APB registers
     - A LOAD waits behind a running tile (OKAY, LOAD_PENDING 1), presetn is low for 3, 6, 4
       and 5 pclk edges, and rst_n follows 20, 2,000, 650 and 1,300 clk cycles later for 10,
       60, 37 and 23 cycles. STATUS is polled from the first access after presetn. LOAD_PENDING
       must read 1 in every read that completes less than 224 clk cycles after rst_n rose, since
       a copy reads the SRAM once per word, and a kernel write in that time must complete with
       pslverr. The running tile must keep the old set up to the reset, and the next tile must
       read the new one
   * - ``+test=load_reset_overlap +seed=12``
     - the same, and both resets low together
     - LOAD on an idle core. presetn falls 20, 150, 70, 110 and 40 clk cycles after the LOAD
       completed, rst_n one pclk period later for 10, 60, 35, 60 and 10 cycles, and presetn
       rises 3, 5, 4, 3 and 5 pclk edges after rst_n fell, so either reset can end first. Same
       checks
   * - ``+test=load_apb_in_core_reset +seed=13``
     - the same
     - LOAD on an idle core. rst_n falls 20, 150, 80 and 120 clk cycles after the LOAD
       completed, presetn is low for 3, 6, 4 and 5 pclk edges inside the core reset, and rst_n
       rises 5, 40, 15 and 1 clk cycles after presetn. Same checks
   * - ``+test=load_reset_at_end +seed=14``
     - interface specification, Resets and APB registers (LOAD_PENDING)
     - LOAD on an idle core. The LOAD's setup edge is put 0.125, 0.375, 0.625 and 0.875 of a
       clk cycle after a clk edge by lengthening one pclk low phase, and rst_n falls at the first
       clk negedge 238.5, 239.5 or 240.5 cycles after the LOAD completed, up to 241. The ten
       falls lie 238.63 to 240.88 cycles after the LOAD, a quarter cycle apart, and rst_n stays
       low for 4, 5, 6, 7 and 8 cycles in turn. STATUS is read back to back from the second
       pclk edge after the fall. LOAD_PENDING may stay 1 or fall, but must never rise again
       after it read 0. The weight write above follows the first read of 0, the reads go on for
       600 clk cycles, and the next tile must read the new set
   * - ``+test=first_access +seed=15``
     - interface specification, Resets (first access after presetn) and APB registers
     - Tile 0 clamps every pixel, and tile 1 holds 65 full-height lines that overflow the pool
       and a rejected control word (0). STATUS must read 0x1E and OVERFLOW_TILE 1. Then 48
       presetn pulses, 3 to 6 pclk edges low, each followed by a first read whose setup phase
       is registered at the 1st to 6th rising pclk edge after presetn rose, STATUS first or
       OVERFLOW_TILE first. Both reads must return 0x1E and 1 exactly, whatever the wait
       states. A core reset at the end must bring them back to 0x08 and 0
   * - ``+test=saturated_reset +seed=16``
     - interface specification, SATURATED, Where requests meet and Resets
     - T is measured in a run with no reset: word 0 is first presented 1,211 clk edges after
       the edge that takes the end-of-tile word. rst_n then falls after edge T-k, held for 24
       edges (k = 6, 8, 7, 5, 4, 3, 2) or for one edge (k = 6, 7, 5, 4), so the core is in reset
       from edge T-k+4. A STATUS read whose setup edge comes one pclk period after a pclk edge
       placed 250 ps after T-1 must read SATURATED 0 for k of 5 or more and 1 for k of 4 or
       less. No word may come out when k is 4 or more, and word 0 comes out exactly at T
       otherwise. After every reset STATUS must read 0x08 (SATURATED 0)

The load runs count their delays from the completion of the LOAD write, and the copy starts
a few clk cycles later. presetn and rst_n change only on a falling edge of their own
clock, so no edge of theirs meets an edge of the clock that samples them.

For k = 4 the bit is set at T-1 by a lane group loaded before the reset reaches the sum, and
the reset clears it at T, so the read 250 ps after T-1 must return 1. This follows from the
rule that SATURATED is 0 from the fourth rising clk edge after rst_n falls, the edge at which
the other outputs fall.

Runs
----

Every run below was built and run with the simulator from two copies of the sources, one
without the repair (before, release 1.2's RTL) and one with it (after), with the same patched
bench. Simulated times are those of the repaired RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 12 8 56

   * - run
     - simulated
     - after
     - before, first failing line
   * - load_resets (the four load parts)
     - 152,975 ns
     - pass
     - fail: "presetn 3, rst_n 20 after for 10: LOAD_PENDING read 0 66 clk cycles after rst_n
       rose, too soon for a copy (STATUS 00000000)", then "kernel write taken 110 clk cycles
       after rst_n rose, while the load was owed"; stops after five errors
   * - reset_status (first_access, saturated_reset)
     - 47,186 ns
     - pass
     - fail: "first read after presetn (low 3 edges, setup at edge 1) of 008 gave 0000001c
       pslverr 0, expected 0000001e", and OVERFLOW_TILE read 00000000 for 00000001
   * - part held_load_resets
     - 31,939 ns
     - pass
     - fail, as the first line of load_resets, and the next tile read the old set ("word 60:
       got 17fb17fb17fb17fb last 0, expected 1d2f1d2f1d2f1d2f")
   * - part load_reset_overlap
     - 35,009 ns
     - pass
     - fail: "presetn 150 into the copy, rst_n for 60, presetn up 5 after: kernel write taken
       109 clk cycles after rst_n rose, while the load was owed"
   * - part load_apb_in_core_reset
     - 32,239 ns
     - pass
     - fail: "rst_n 20 into the copy, presetn 3 inside, rst_n up 5 later: LOAD_PENDING read 0
       90 clk cycles after rst_n rose, too soon for a copy (STATUS 00000008)"
   * - part load_reset_at_end
     - 54,595 ns
     - pass
     - fail: "LOAD setup 0.125 cycles after a clk edge, rst_n 239.88 cycles after the LOAD for
       5: LOAD_PENDING rose again without a new LOAD (read 2)", at five of the ten falls
   * - part first_access
     - 12,099 ns
     - pass
     - fail, as the first line of reset_status
   * - part saturated_reset
     - 35,357 ns
     - pass
     - fail: "rst_n after T-6, 24 edges: STATUS 00000010 sampled 250 ps after T-1, expected
       SATURATED 0", and after the one-edge reset at T-6 STATUS read 00000018

Every released run passes on the repaired RTL with the patched bench: workload (62,759 ns),
bins (78,579), stalls (76,809), core_reset (44,249), apb_reset (52,779), registers (2,749),
idle_load (6,731), saturated (32,389), amplitude (18,539) and clear_race (19,777). The runs on
the netlists, coverage and mutants are the sign-off's (runs/eco/reset-repair.rst).
