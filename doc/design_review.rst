=============
Design review
=============

The plan went through two design reviews, which worked concrete cases through the requirements
and the plan and reported the faults that they could show. The tables keep each case, what was
changed and what now covers it. The third lists the changes made after the RTL freeze, and the
last one the findings on the metal-only change of revision 0x02. Bench runs are named by their
plusargs (top bench: rir_top_tb, tile bench: rir_tile_tb).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Fixed bins of 64 entries overflow while the buffer is mostly empty. 65 small rectangles in
       rows 9 to 17 drop the 65th with 447 entries free.
     - serious
     - bins take pages of eight entries from the buffer's shared pool of 512, and a drop sets
       POOL_OVERFLOW and latches the tile number
     - top +test=bins (156 entries in bin 1, the 463-entry case, overflow with OVERFLOW_TILE),
       +test=registers (65 full-height lines)
   * - R2
     - A 64-bit kernel word written as two 32-bit transfers into an SRAM without a write mask loses
       its first half.
     - serious
     - the low half is held in a pclk register and the word is written with the high half
     - top +test=workload (all eight kernels written over APB, results against the model)
   * - R3
     - A registered pix_ready sends a word twice when ready rises and drops one when it falls.
     - serious
     - pix_ready drives the output register's load enable directly, with 353 ps of budget
     - top +test=stalls (random pix_ready with single-cycle pulses, every word checked in order),
       placed timing of the pix_ready path
   * - R4
     - The 2:1 outline forces a 68 um spine that held only buses, a plain channel far over 10 um.
     - serious
     - the top's logic and SRAMs fill the spine (P = 15 + S/2) and the raster SRAMs and feeder sit
       in the west strip
     - the placed top and its picture, the floorplan check of channel widths
   * - R5
     - The drop split cannot be judged when each level is fed over all its straps.
     - serious
     - each level's sign-off run is fed where its supply really arrives: the tile at the 78 VDD
       and 91 VSS points where the top's M7 straps land on its M6 straps, the top every 20 um along
       each M7 strap
     - signoff ir at both levels: 0.52% in the tile (run tile-003), 1.39% in the top (run
       top-007)
   * - R6
     - Kernel writes are not ordered against a pending load, so some tiles get the new word and
       some the old.
     - serious
     - LOAD sets LOAD_PENDING, and kernel writes while it is set complete with pslverr
     - top +test=stalls (writes and a second LOAD during a pending load, both tiles' sets
       checked), +test=apb_reset
   * - R7
     - A core reset in mid-traffic leaves the links out of step.
     - serious
     - pix_last marks each tile's last word, the reset latencies are specified, the first word
       after reset starts tile 0, and the neighbours' links reset with rst_n
     - top +test=core_reset and +test=apb_reset, each with an access right after the reset
   * - R8
     - The output FIFO's room check ignored the delay from FIFO to feeder.
     - minor
     - the feeder holds eight credits, taken on issue and returned on each pop
     - top +test=stalls (stalls of up to 24,600 cycles, no word lost or repeated)
   * - R9
     - Both goals sit exactly on their limits, so a lost swap cycle or a port count read as latency
       fails them.
     - minor
     - the swap is decided a cycle ahead, tile_cycles is the interval between first words, and
       tile_latency is the port count minus one
     - top +test=workload (tile_cycles 18432), every tile bench run (tile_latency 14, constant
       over all lane groups)
   * - R10
     - Selecting the coefficient row from the seg_row pin puts a 9:1 mux of 180 bits behind the
       spine wire.
     - minor
     - seg_row is sent a cycle early and registered, and the register selects the row
     - tile placement timing at SS
   * - R11
     - A fully covered pixel sums to 256 and is clamped to 255, which looked like a third limit.
     - minor
     - none needed: the clamp is part of the coverage format
     - model tests of full, half and abutting coverage, top +test=workload
   * - R12
     - The kit's SRAM model ORs writes, so reused buffers read stale data in our simulations.
     - minor
     - the project's own simulations use an overwrite model under the macro's name
     - top +test=workload (three tiles through the same bin and raster buffers)
   * - R13
     - Three lanes miss the throughput goal by 3% and need three raster words a segment.
     - minor
     - LANES is 1 or 2, and 2 is used
     - the first synthesis record

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The top's drop analysis loads only the thirteen SRAMs (39 mW), while the tiles' current
       also flows through the top's M7 straps. A reported 1.4% could really be about 6%.
     - serious
     - the top's run counts each tile with the power of its own level's sustained workload
       (the sign-off default for a hardened block), and the tile bench's workload runs at full
       rate
     - signoff ir of the top with the tiles' 16.0 mW each (226.8 mW in all): 1.39% against 1.10%
       with the tiles left out (run top-007)
   * - S2
     - The plan turned the four bin SRAMs by 90 degrees, which a FinFET process cannot build once
       a real SRAM replaces the abstract.
     - serious
     - every SRAM stays in R0, MX, MY or R180, and the spine is sized with the unrotated macro
     - the placed top, the floorplan check of macro orientation
   * - S3
     - With pages, one entry in each of seven bins and 457 in the eighth drops an entry at 464,
       below the stated 512.
     - serious
     - the drop rule is stated per page, and the guaranteed capacity is 463 entries
     - model test of the 7 + 456 and 7 + 457 cases, top +test=bins (the 463-entry tile renders
       completely)
   * - S4
     - presetn during a load clears the pending bit while the core still copies, so a write can
       reach the SRAM mid-load.
     - serious
     - the core's load activity is synchronized back to pclk through a synchronizer that resets to
       busy, and writes are refused until the core is seen idle
     - top +test=apb_reset (presetn during a load, about 270 writes refused, every accepted
       write finds the load finished)

Changes after RTL freeze
========================

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The clock-gate enable of u_front.u_sorter.u_class_gate ran through eight levels of
       classification logic into a gate clocked about 200 ps early: -17.6 ps (run top-006) and
       -24.8 ps (run top-007) at global route, met only by the repair on routed wires.
     - timing
     - the gate opens for every accepted word, since the class registers are read only while
       class_valid is set and class_valid still drops control and empty words
     - the enable at +199.7 ps placed, +50.7 ps after the tree and +35.5 ps at global route (run
       top-008); top bench unchanged (7 runs, 18,432 cycles a tile), mutants 30 of 30 and 19 of 20
   * - F2
     - The final DEF of the top lost the chip's reserved M7 bands, because the stock final report
       deletes routing obstructions before it writes the DEF, while the final database keeps them.
     - integration
     - the final stage writes the DEF again from the final database, before the GDS merge, which
       draws no obstructions
     - the floorplan check reads the final DEF and fails on a missing band or any M7 shape in a band
       (76 of 76 bands, no shape inside, run top-008)

Revision 0x02
=============

Release 1.2 is a metal-only change of release 1.1's top layout (specification, Revision 0x02).
The findings below come from working the change's plan through release 1.1's layout, and each
shaped how the change was built.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A clamped intensity reads 65535 like a true one, so the comparator cannot tell a pixel that
       is wrong.
     - function
     - STATUS bit 4, SATURATED, sticky, cleared by CLEAR and the core reset, read through a
       two-flop synchronizer; ID revision 0x02
     - the change's top bench: saturated, amplitude and clear_race runs, STATUS bit 4 on every
       read (eco/saturated/bench.rst)
   * - E2
     - The ECO flow refused a change that adds a register, and SATURATED needs three (four with
       E3).
     - serious
     - a new register takes a free spare SDFHx1 near the place that the change's settings give,
       its clock pin goes to the nearest ungated leaf of its clock, its ties are released and the
       spare takes the register's name
     - the sign-off's equiv, frozen and clocks checks of the change; spare check with the used
       list
   * - E3
     - CLEAR starts in the north-west and the clamp test ends a 24-bit add in the east, about
       350 um apart; carried straight into the sticky register's logic it missed setup by 5.5 ps.
     - timing
     - a fourth spare flop registers CLEAR beside the sum, and SATURATED clears one cycle after
       POOL_OVERFLOW; every wire across the die starts at a flop and runs on spare repeaters
       checked against the slew limit before the patch is built
     - the sign-off's slack and electrical checks of the change
   * - E4
     - clk and pclk have no clock group, so a new crossing that no constraint names is timed as a
       plain path or left out of the crossings check.
     - timing
     - the change's constraint patch bounds the crossing to u_saturated_sync.stage1 at 678 ps with
       no hold check, and its sign-off configuration lists it as a synchronizer
     - the sign-off's crossings, exceptions and constrained checks of the change
   * - E5
     - New flops outside the chains lower the coverage, and a flop shifting through QN flips the
       rest of its chain.
     - test
     - each new flop joins a chain of its clock beside a flop of that chain near it; the change
       writes its own chain list with the new lengths and polarities
     - the scan shift check of the change (every chain flushed)
   * - E6
     - A metal-only change has no hold repair, and a patched path that misses hold at FF cannot
       be buffered by the router's repair.
     - timing
     - after the ECO's route every register pin that the patch drives is timed for hold at FF;
       a miss stops the flow (repair with spare buffers remains a listed limit)
     - the flow's hold report of the change
   * - E7
     - The trial of the ID revision took 18 spares for a two-bit constant that a hand patch does
       in about four.
     - cost
     - the patch may add one gate of two layout nets, or of a layout net and a new register, on
       an endpoint's old net
     - eco.json of the change against the hand count in its README
   * - E8
     - The ECO's database is read back from DEF and loses dont_touch on the unused spares, so the
       next ECO could find them resized or removed.
     - serious
     - the final step sets dont_touch again on every unused spare by query
     - the flow's finish log of the change
   * - E9
     - The base of a change must be the layout that was signed off, not a rebuild that may differ.
     - serious
     - a committed fingerprint of release 1.1's tile and top layouts; the release run checks the
       rebuilt base against it before the change starts
     - make check-base (fails on release 1.0's layouts); the release run
   * - E10
     - A metal-only claim needs the masks shown unchanged, and the sign-off's DRC draws only a
       sample of windows.
     - integration
     - the GDS of both releases compared layer by layer; the windows under the new wiring
       counted against the sample
     - make compare-masks (fails on the tile's all-layer trial); make drc-windows

The 1.6 GHz grade
=================

The grade is revision 0x02 closed at 625 ps in release 1.1's outlines, pins and macro places,
with SLVT under the 32% cap, while release 1.2 stays buildable (specification, The 1.6 GHz
grade). Its plan was reviewed across the three kinds of failure before any work, and the plan and
the grade's limits were fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The top's drop follows the tiles' current (about 0.087% per mW of tile power). At 1.6 GHz
       the tile's 16.18 mW becomes about 17.6 mW and the top's 1.41% about 1.53%, over a 1.5%
       share, with the pins, straps and reserved bands frozen.
     - serious
     - the 3% of each rail is shared out as 1.0% for the tile and 2.0% for the top, and each
       SRAM is analyzed at 3.3 mW, the 3 mW scaled with the clock
     - the grade's sign-off drop at both levels; the drop estimate in the specification
   * - G2
     - A trial read at placement gives the wrong classes (at 678 ps the broadcast read +61.9 ps
       placed and +10.3 ps routed), and the 1.475 GHz settings load no SLVT, so no SLVT budget
       can come from them.
     - serious
     - the trial runs through the tree and global route at both levels with SLVT in the grade's
       settings, the constraints read again after the tree, and the top on the trial tile's views
     - run record grade-1600 001 (path classes at global route and after the threshold stage)
   * - G3
     - Only release 1.1 has a fingerprint, while this job changes the ECO flow's last stage, so
       another routing of release 1.2's 70 nets would pass its own goals.
     - serious
     - a fingerprint of release 1.2's top (the final DEF of release-4), checked by make signoff
       and CI right after the change is built
     - make check-change (fails on an earlier attempt's layout); the release run and CI
   * - G4
     - Two more levels through routing in CI's one layout lane take it past 30 minutes.
     - serious
     - a third lane routes the grade beside the 1.475 GHz levels; with the threads split 5, 5
       and 4 CI took 30.4 minutes (run ci-009), the grade's lane 12 of them; a split of 7, 3 and
       4 took longer (run ci-010), since the lanes share the machine's cores, so it stays 5, 5, 4
     - CI run time in the run table (ci-009, ci-010)
   * - G5
     - The commit that put tools/ and other files together cannot be split, because release 1.2's
       records cite a descendant.
     - minor
     - released history stays; tools/ changes go in commits of their own from now on
     - the job's commits

Release 1.3 left the grade's top unsigned and its flow reading timing that sign-off did not
read. The findings below came from that release's records and from runs top1600-006 to 008 on
the grade's own copy; each fix is in release 1.3.1.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G6
     - The revision 0x02 bench's clear_race run aimed each clamp at a pclk edge and relied on the
       clamps' word spacing to spread them over clk's phases. At 625 ps the clocks are exactly 16
       apart, so every clamp landed at one phase and the sweep left 8.16 cycles between its last
       0 and first 1 on correct RTL; it also failed at 660 and 670 ps and passed at 678 ps by the
       ratio alone. At 678 ps it passes a design that loses a clamp six cycles after CLEAR acts.
       The bench's 1 ps step also makes a 625 ps clk 626 ps long.
     - serious
     - the run lengthens one pclk low phase before each CLEAR so that its setup edge lands on
       the aim, measures the clk period that it simulates, halves the range to under a cycle
       and then steps across one pclk period; the four checks are unchanged (53 lines added and
       23 removed in the patched bench)
     - runs/grade-1600/clear_race.txt: passes alone at every period from 600 to 700 ps and at
       678 ps, fails on tests/cases/clear_race_mutant.patch at 625 and 678 ps; the whole bench,
       coverage, mutants and gate-level runs at both clocks; CI runs the race at 625 and 678 ps
   * - G7
     - The port budgets count from a reference register that the tree step chose on placement
       estimates, and the stage SDC files carried it through global and detailed routing. By
       global route it lay 12 ps before the mean at SS and 5.6 ps at FF, so the repairs padded
       inputs for hold and read their setup 12 to 15 ps long (the flow read -4.0 ps at the top's
       routed report, sign-off -2.6 ps on other ends). The tree step's own estimate also read the
       inputs' hold 20 ps short, so each polygon input kept four to eight buffers and sign-off
       found 34 ps of hold on them.
     - serious
     - the repairs on global-route and routed wires read the constraints again first; after the
       repair on global routes the hold buffer next to each input's first gate comes out where
       every corner keeps the hold margin without it; the final report of a grade level is
       taken one corner a session on the final layout, as sign-off times it. Two other attempts
       are recorded in run record grade-1600 003 (the tree step without input hold: more
       buffers, not fewer)
     - make stage-correlation (port paths by group within 2 ps of sign-off, seen failing on a
       port file moved by 3 ps); input buffers and port slacks before and after in grade-1600 003
   * - G8
     - The threshold stage timed on the router's own extraction, which read the top's worst
       endpoints up to 8 ps above sign-off and others up to 21 ps below it, so the top kept
       15 ps in the stage for +10.59 ps in sign-off. The tile's Liberty views, written from the
       same extraction, gave a minimum period of 629.08 ps at SS once the tile was closed to
       10 ps on sign-off's parasitics, which fails the top's min_period check at 625 ps.
     - serious
     - the stage reads the routed report's parasitics, extracted as sign-off extracts them, and
       a level with the stage takes the final report's SPEF as its own, for its views, clock and
       Liberty checks and hand-off (release-6 failed the Liberty check with views and flat timing
       on two extractions); each level's stage margin is 10 ps plus what the stage read above
       sign-off on its ten worst endpoints; four clock bounds of the top re-based on a tree that
       reads 22 ps later (run record grade-1600 003)
     - make stage-correlation (ten worst endpoints of each level, as the stage and sign-off read
       them) in the release run; the Liberty and clock checks of the grade

Clock trees and power of the grade
==================================

The plan for release 1.4 rebuilds both grade levels with clock trees designed for latency and
power, and then recovers power at the same timing, with release 1.2 left as built. It was
reviewed across the three kinds of failure before any work, each finding checked against
release-8's clock checks, port and Liberty reports, and the plan was fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A shorter tile tree does not shorten the top. The top's own registers were the latest
       sinks (+12.5 ps over the tiles' at SS), behind 206 clock gates up to nine levels deep,
       and its tree builder balanced each tile pin by the tile's latency; cutting the tile alone
       either delays the tile pins or grows the offset past the top-minus-tile bounds and takes
       the broadcast into the tiles (+12.62 ps) to about -40 ps.
     - serious
     - the top's tree is planned first: its tile pins come off the builder's tree and take a
       trunk of LVT buffers of their own from the port, the early side waits behind delay
       buffers until the offset meets its aim, and a clock gate whose enable then misses is
       moved down; the offset's bounds at both corners and the inter-level classes' margin are
       pass criteria, and a tree trial through global route came first
     - run record grade-1600 004 (runs top1600-010 to 013); the clock check (top minus tiles
       +2.5 ps at SS, -7.6 ps at FF) and flat timing (top to tile +12.27 ps, tile to top
       +14.39 ps) of the release run
   * - P2
     - Downsizing by the tile's own slack takes the top's margin: the tile's seg_data and
       coef_data paths have +153 and +161 ps against their budget, but they are the top's worst
       inter-level paths (+12.62 ps at u_tile_2/coef_data[46], +11.39 ps flat).
     - serious
     - no cell is sized down by its spare slack: the router's power recovery changed no cell,
       spending spare slack in repair raised the estimated power, and the power comes from a
       lower price of area in the repairs, which change only paths under their margin; the
       port paths keep over 160 ps and their hold buffers are judged by flat hold at FF
     - flat timing and the tile's port groups in its final report (seg_data +164.42 ps,
       coef_data +165.30 ps, equal to sign-off); run record grade-1600 004
   * - P3
     - Downsizing and buffer removal after routing break the threshold stage's basis: its swaps
       are valid on a fixed extraction only because flavours share footprints, while drive
       strengths differ in width (BUFx4 0.378 um, BUFx2 0.270 um) and removing a buffer merges
       nets inside a filled block.
     - serious
     - sizing and buffer removal happen in the repairs before detailed routing; the threshold
       stage stays last
     - make stage-correlation and the routing check of the release run (the tile's margin
       10 + 0.07 ps, the top's 10 + 0.61 ps against the 12.5 ps kept)
   * - P4
     - The power split cannot add up to sign-off's renderer figure from the top's run: 148.9 mW
       of it is eight times the tile's own run, and the SRAMs are Liberty plus 3.3 mW each, with
       no netlist behind them.
     - serious
     - the renderer is split into the top's own cells, the SRAMs and eight tiles, and each part
       is split and reconciled with the part that sign-off uses
     - make power-split on both grades and release 1.2 (each part within 2% of sign-off, seen
       failing on hand-written cases); run record grade-1600 004
   * - P5
     - The targets did not agree. Of release 1.2's 227.6 mW the top's own cells take 5.7 mW and
       the SRAMs 92.4 mW, so a renderer 5% below 255.48 mW needs tiles near 17.0 mW, while the
       tile's target was 17.69 mW.
     - serious
     - the tile's target is release 1.2's tile scaled by the clock, 17.55 mW, and the
       renderer's is eight times that plus release 1.3.1's SRAM and top-own parts, about
       247 mW
     - sign-off power of the release run
