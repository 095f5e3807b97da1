# Boatbill-RIR

Boatbill-RIR is the reference image renderer of a die-to-database mask inspection ASIC. It bins
fractured trapezoids into 8-bit area coverage, convolves the raster with eight coherent 9x9
complex kernels and streams the weighted sum of their squared magnitudes as 16-bit intensity. It is
built in ASAP7 as a top level (rir_top) with thirteen 256x64 SRAMs and eight copies of one
hardened convolution tile (rir_tile), at 1.475 GHz (release 1.2) and, in the same slot, as a
1.6 GHz grade (release 1.3).

![rir_top of release 1.2, run release-4](runs/release-4/rir_top.png)

*rir_top of release 1.2 (the final layout of run release-4, which release-5 repeats): sand,
standard cells; blue to violet, signal wiring on M2 to M6; cyan, M7; light stripes, the M7
tracks reserved for the chip; blue frames, the tiles; green, the SRAMs.*

![rir_top of the 1.6 GHz grade by threshold voltage, run top1600-005](runs/grade-1600/rir_top_vt.png)
![rir_tile of the 1.6 GHz grade by threshold voltage, run tile1600-002](runs/grade-1600/rir_tile_vt.png)

*The 1.6 GHz grade's top (its own cells) and tile after the threshold stage, cells coloured by
flavour: grey-blue RVT, amber LVT, red SLVT.*

**Status: release 1.3.** Release 1.3 is commit 0081586. On that commit one
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout (run release-5, 105 minutes on 8
threads) rebuilt release 1.2 exactly (both fingerprints passed) and gave SIGNOFF PASS with the
release bars at rir_tile and for release 1.2's changed top (rir_top-saturated), and at the
1.6 GHz grade's tile (rir_tile_1600). The grade's top (rir_top_1600) meets every figure (setup
+10.59 ps, hold +11.89 ps, drop 1.65% of 2.0%, the Vt mix) and passes every layout, timing and
logic check, but is **not signed off**: the locked bench of revision 0x02 fails its clear_race
run at 625 ps, which coverage, mutants and the gate-level runs start from (listed in tb/pending,
see below), and the record check missed one figure that commit 15b4f83 has since recorded. Every
one of the project's own checks passed on both grades. Release 1.2 remains at commit 151a7d6,
release 1.1 at 7a44639 and release 1.0 at 37859ba. The table below gives release-5's figures;
later commits change the record of that one figure, CI's routing gate for a level with a
threshold stage, documents and run records.

## Targets and results

Figures that rest on the SRAM abstract and its typical-only timing view (paths through the SRAMs,
their power, and so the drop) are estimates. The 1.475 GHz columns are release 1.2's layouts as
release-5 rebuilt them (the same as release-4, by both fingerprints), the 1.6 GHz columns the
grade's layouts of release-5 (the same as runs tile1600-002 and top1600-005).

| target | specification | rir_tile | rir_top (release 1.2) | rir_tile_1600 | rir_top_1600 |
|---|---|---|---|---|---|
| clk period at SS, 0.63 V, 100 C | 678 ps; grade 625 ps | 678 ps | 678 ps | 625 ps | 625 ps |
| setup at SS | met, 20 ps uncertainty, 5% OCV | +12.38 ps | +10.34 ps | +9.66 ps | +10.59 ps |
| hold at FF, 0.77 V, 0 C | met, 8 ps uncertainty | +10.12 ps | +11.21 ps | +7.16 ps | +11.89 ps |
| flat timing between registers | met | | setup +10.23, hold +10.16 ps | | setup +9.74, hold +7.17 ps |
| tile views against flat timing | at most 2 ps optimistic | | two listed hold pins | | none above 2 ps (both listed pins within 2 ps) |
| static IR drop | 1.5% a level; grade 1.0% tile, 2.0% top | 0.53% | 1.41% | 0.58% | 1.65% of 2.0% |
| power at TT, workload | | 16.18 mW | 227.58 mW | 18.94 mW | 258.72 mW with the tiles and SRAMs (SRAMs at 3.3 mW) |
| Vt mix by cells | SLVT at most 32%, RVT at least 35% | 49.6% RVT, 0 SLVT | own 73.2% RVT, whole 53.6% RVT, 0 SLVT | 75.2% RVT, 21.8% LVT, 2.9% SLVT (routed: 40.2, 54.4, 5.4%) | own 91.3% RVT, 8.4% LVT, 0.3% SLVT (routed: 64.3, 35.2, 0.5%); whole 77.9% RVT, 2.5% SLVT |
| throughput, tile latency | 18,432 cycles a tile at 2 lanes; 14 cycles | 14 | 18,432 | 14 | 18,432 |
| outline | 2:1, fixed at RTL freeze | 69.012 x 69.120 um | 405.000 x 202.500 um | as release 1.1, pins too | as release 1.1, pins, macro places and bands too |
| routing layers | tile M2 to M6, top to M7 | M2 to M6 | M2 to M7, 2,110 of 6,328 M7 tracks reserved in 76 bands | M2 to M6 | the same bands |
| spare cells | 1% to 2% of cells | 240 (1.36%) | 285 (1.68%), 35 used | 240 (1.24%) | 20 groups, 300 (1.59%) |
| clock insertion at SS, registers | | 222.3 to 249.5 ps | 436.9 to 469.4 ps | 235.5 to 262.1 ps | 461.5 to 511.8 ps, tiles' registers 455.4 to 490.9 ps |
| scan | full scan, chains by domain | 4 chains of 979 | 9 chains, 1, 2, 6 and 7 inverting | 4 chains of 979 | 9 chains of 4538 (0 to 4), 4536 (5 to 7) and 193 (8), none inverting |
| synthesized cells | at most 34,000 and 32,000 | 16,513 | 15,840 | 16,561 | 15,845 |
| sign-off verdict (release-5, --release) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL: bench, coverage, mutants, gatesim (the locked bench, tb/pending), record (one figure, since recorded) |

The sign-off figures are recorded in [runs/signoff.csv](runs/signoff.csv). The run table
[runs/runs.csv](runs/runs.csv) lists every run; runs/rir_tile and runs/rir_top hold the records
of the 1.475 GHz levels, runs/eco those of the ECO flow and release 1.2's change, runs/grade-1600
the grade's trial and closure (the worst paths by class, each step's before and after, and the
clear_race runs), and runs/release-5 the release run with excerpts of its reports.

## The 1.6 GHz grade

The grade is built from a copy of the project with the change `saturated` and the grade's own
patches applied (grades/1600: the clock at 625 ps, SLVT for synthesis, the threshold stage, the
tile's core fixed at release 1.1's), so release 1.2's levels and settings stay as they are
(`make grade GRADE=1600 DESIGN=rir_tile`, then `DESIGN=rir_top`; signoff/rir_tile_1600.toml and
rir_top_1600.toml). No RTL change and no retiming were needed. Synthesis maps with all three
flavours by slack, the layout's repairs may not add SLVT, and a last stage on the routed database
first speeds paths under the level's margin by one flavour at a time (under a 30% SLVT cap), and
then swaps every other cell back towards RVT while setup at SS keeps the margin and hold at FF
does not fall. It took the tile from 40.2% to 75.2% RVT and the top's own cells from 64.3% to
91.3%, and gave 94 cells of the top a faster flavour (specification, The 1.6 GHz grade).

## What is closed and what is open

Closed: the specification, the reference model and both benches; the whole RTL, frozen but for
one change after freeze (the class-register clock gate of the bin sorter, design review F1) and
the metal-only change of release 1.2; both levels through routing, fill and GDS at 1.475 GHz with
release 1.2's change, held to the fingerprints of releases 1.1 and 1.2; the 1.6 GHz grade of both
levels through routing, the threshold stage and GDS in release 1.1's slot, with every own check
on the grade (floorplan and bands, spares, scan, reset, Vt, equivalence, clock trees, flat timing,
Liberty, Vt reports, drop-in); the ECO flow, whose change now hands off its own abstract, equal to
release 1.1's; the hand-off views of both grades; CI from a clean checkout with an empty HOME
(55 steps in 30.4 minutes, run ci-009, with the grade's third lane; the CI scripts of the
landing commit are those of that run).

Open, and noticed:

- rir_top_1600 is not signed off. The locked bench of revision 0x02 fails its clear_race run at
  625 ps: its fine sweep aims clamps at pclk edges and, at this ratio of the clocks, lands none
  inside the cycle where CLEAR and a clamp meet, so SATURATED reads 0 up to 17.21 and
  1 from 25.37 cycles after CLEAR's setup edge, right on both sides, but not pinned to one cycle.
  The same RTL and bench pass at 678 ps; run alone the bench also fails at 660 and 670 ps and
  passes at 600, 640, 650 and 690 ps (runs/grade-1600/clear_race.txt). Since coverage and
  mutation testing start from that run, both stop too, and gate-level simulation fails the same
  run. These stand in tb/pending; the RTL is release 1.2's, whose coverage and mutants passed.
  The bench is locked, so the fix (a sweep that does not depend on the clock ratio) is not ours
  to make.
- The grade's trees are later than release 1.1's: the tile's registers 235.5 to 262.1 ps at SS
  (release 1.1 222.3 to 249.5 ps) and the top's 461.5 to 511.8 ps (436.3 to 468.3 ps), with the
  top's and the tiles' registers 56.4 ps apart at the extremes. Timing closes on these trees, and
  the grade's clock bounds are re-based on its own runs with that reason.
- The flow's reports with both corners loaded choose another reference register for the port
  budgets than sign-off does, one corner at a time; at 625 ps that padded the polygon and scan
  inputs for hold that sign-off found met by 41 ps. The threshold stage, which times one corner a
  session, mends it with faster flavours on those paths; the flow's own routed report still
  reads -4.0 ps there.
- The top's setup margin in release 1.2 is 10.34 ps against release 1.1's 11.05 ps (the same path,
  the broadcast into u_tile_6/seg_data[7]); its drop stays 1.41% of 1.5%, above release 1.0's
  1.395%; four of its scan chains invert (a metal-only change cannot add the end inverter).
- The ECO flow's mapper breaks logic into two-input gates (35 spares where a hand count gives 30),
  it has no metal-only hold repair (none was needed), and its path estimates start at the patch
  net's driver.
- The sign-off's DRC draws 173 of the top's 861 windows; release 1.2's rerouted wiring crosses 79,
  of which 48 were drawn.
- The SRAMs are the kit's abstract, with an empty layout and a typical-only timing view. The
  design is about half the plan's estimated size (148,000 cells rather than 334,000).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's unit tests and `signoff run --only lock,design,bench,coverage,mutants`
at both levels, beside the flow at full size through detailed routing and GDS at both levels, and
then for each level the routing gate, the floorplan, scan, spare and reserved-band check,
`signoff run --early`, equivalence with the RTL, and the scan shift, reset, Vt-mix and clock-tree
checks, and the spare check's and the ECO flow's own tests. It then checks the rebuilt base
against release 1.1's fingerprint and builds the release's change of the top from it, with the
change's floorplan, equivalence and scan checks and its frozen, equiv and slack sign-off, and runs
the change's function checks beside. A third lane builds the 1.6 GHz grade's levels from the
grade's copy of the project through routing, with the routing gate, the drop-in check and the
same checks of each level. Its last line reads `ci: N passed, N failed`.

`make eco DESIGN=<level> ECO=<name>` implements a change described in `eco/<name>/` on the level's
signed-off database, and `make eco-signoff` runs the change's frozen, equiv and slack checks
([eco/README.rst](eco/README.rst)). The project's checks take `ECO=<name>` to judge a change's
result. `make check-base` holds the built levels to release 1.1's fingerprint, and
`make compare-masks` lists the GDS layers that a change touched.

`make signoff` rebuilds every level from a clean build to GDS, checks the base and applies the
release's change of the top (`RELEASE_ECO_rir_top` in the Makefile), checks the changed top
against release 1.2's fingerprint (`make check-change`), builds the 1.6 GHz grade's levels, runs
the whole sign-off one level at a time (rir_tile, the changed top, rir_tile_1600, rir_top_1600)
and then the project's own checks of both grades (Project checks); `SIGNOFF_FLAGS=--release`
adds the release bars. `make grade GRADE=1600 DESIGN=<level>` builds one level of the grade, and
`make grade-run GRADE=1600 GRADE_TARGETS=<target>` runs any target in the grade's copy. `make final DESIGN=rir_tile` (or `rir_top`) runs one level's flow. Each stage keeps a
hash of its inputs under `build/`, so one command rebuilds every result from the committed files
and a change reruns only the stages after it. The top needs the tile's views, so the tile is built
first.

## Hand-off

After `make signoff`, `make handoff RUN=<name>` writes to `build/handoff/` each level's GDS (the
top's with the tile merged), abstract LEF (the top's with the reserved M7 bands open), Liberty at
SS, TT and FF, netlist, SPEF, mode constraints as written and resolved, and Vt report, with a
manifest of the files, the run and the commit. `make grade-run GRADE=1600 GRADE_TARGETS="handoff
RUN=<name>"` writes the grade's into `build/handoff_1600/`. The integration notes (Boatbill-RIR integration) give the
chip team the pins, clocks, budgets, resets, supplies, scan and what was not checked.

## Tools

The project needs the sign-off command `signoff`, which judges every level and whose verdict is
the only one that counts as signed off. Synthesis, place and route, simulation and equivalence
checking run on the team's tools, which are named only in [tools/](tools/README.rst) (Team tools) with their
versions and the step each one runs. The layout scripts keep to OpenROAD's commands and run on the
OpenROAD flow scripts installed with the machine. The pictures are drawn with KLayout's Python
module.

## Documents

| document | contents |
|---|---|
| [Boatbill-RIR specification](doc/specification.rst) | the design, its arithmetic, schedule, clocks, floorplan and sizes |
| [Boatbill-RIR interface specification](doc/interface.rst) | ports, registers and protocols, fully enough to verify from |
| [Design review](doc/design_review.rst) | the review findings, the changes after freeze, their fixes and what covers each |
| [Boatbill-RIR integration](doc/integration.rst) | notes for the chip team |
| [Project checks](doc/checks.rst) | the project's own checks |
| [Verification](doc/verification.rst) | mutants that no port shows |
| [Run table](runs/runs.csv) | the run table and the record of each run that decided something |
| [Functional ECOs](eco/README.rst) | the ECO flow and its change folders |
| [The 1.6 GHz grade](grades/1600/README.rst) | how the grade's copy of the project is built and what its patches change |
