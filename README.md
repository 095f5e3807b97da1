# Boatbill-RIR

Boatbill-RIR is the reference image renderer of a die-to-database mask inspection ASIC. It bins
fractured trapezoids into 8-bit area coverage, convolves the raster with eight coherent 9x9
complex kernels and streams the weighted sum of their squared magnitudes as 16-bit intensity. It is
built in ASAP7 as a top level (rir_top) with thirteen 256x64 SRAMs and eight copies of one
hardened convolution tile (rir_tile), at 1.475 GHz (release 1.2) and, in the same slot, as a
1.6 GHz grade (release 1.3.1).

![rir_top of release 1.2, run release-4](runs/release-4/rir_top.png)

*rir_top of release 1.2 (the final layout of run release-4, which release-5 repeats): sand,
standard cells; blue to violet, signal wiring on M2 to M6; cyan, M7; light stripes, the M7
tracks reserved for the chip; blue frames, the tiles; green, the SRAMs.*

![rir_top of the 1.6 GHz grade by threshold voltage, run release-8](runs/release-8/rir_top_1600_vt.png)
![rir_tile of the 1.6 GHz grade by threshold voltage, run release-8](runs/release-8/rir_tile_1600_vt.png)

*The 1.6 GHz grade's top (its own cells) and tile after the threshold stage, cells coloured by
flavour: grey-blue RVT, amber LVT, red SLVT.*

**Status: release 1.3.1.** Release 1.3.1 is commit d089279. On that commit one
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout (run release-8, 97 minutes on 8
threads) rebuilt release 1.2 exactly (both fingerprints passed) and gave SIGNOFF PASS with the
release bars at all four configurations: rir_tile, release 1.2's changed top (rir_top-saturated),
and the 1.6 GHz grade's tile (rir_tile_1600) and top (rir_top_1600). Every one of the project's own
checks passed on both grades. The grade's top is signed off for the first time: the revision 0x02
bench's CLEAR race now reaches the boundary cycle at any clock ratio, and the grade's flow reads
port budgets and parasitics as sign-off does (below). Release 1.3 remains at commit 0081586,
release 1.2 at 151a7d6, release 1.1 at 7a44639 and release 1.0 at 37859ba. The table gives
release-8's figures; later commits change only documents, run records and the record of the
grade's top figures (from a `--record` run on release-8's layout).

## Targets and results

Figures that rest on the SRAM abstract and its typical-only timing view (paths through the SRAMs,
their power, and so the drop) are estimates. The 1.475 GHz columns are release 1.2's layouts as
release-8 rebuilt them (the same as release-4, by both fingerprints), the 1.6 GHz columns the
grade's layouts of release-8, with release 1.3's (run release-5) in brackets.

| target | specification | rir_tile | rir_top (release 1.2) | rir_tile_1600 | rir_top_1600 |
|---|---|---|---|---|---|
| clk period at SS, 0.63 V, 100 C | 678 ps; grade 625 ps | 678 ps | 678 ps | 625 ps | 625 ps |
| setup at SS | met, 20 ps uncertainty, 5% OCV | +12.38 ps | +10.34 ps | +10.46 ps (+9.66) | +12.39 ps (+10.59) |
| hold at FF, 0.77 V, 0 C | met, 8 ps uncertainty | +10.12 ps | +11.21 ps | +10.69 ps (+7.16) | +10.14 ps (+11.89) |
| flat timing between registers | met | | setup +10.23, hold +10.16 ps | | setup +10.54, hold +10.70 ps (+9.74, +7.17) |
| tile views against flat timing | at most 2 ps optimistic | | two listed hold pins | | none above 2 ps (both listed pins within 2 ps) |
| static IR drop | 1.5% a level; grade 1.0% tile, 2.0% top | 0.53% | 1.41% | 0.54% (0.58%) of 1.0% | 1.62% (1.65%) of 2.0% |
| power at TT, workload | | 16.18 mW | 227.58 mW | 18.62 mW (18.94) | 255.48 mW (258.72) with the tiles and SRAMs (SRAMs at 3.3 mW) |
| Vt mix by cells | SLVT at most 32%, RVT at least 35% | 49.6% RVT, 0 SLVT | own 73.2% RVT, whole 53.6% RVT, 0 SLVT | 70.0% RVT, 26.4% LVT, 3.5% SLVT (routed: 42.4, 51.5, 6.1%) | own 91.4% RVT, 8.3% LVT, 0.3% SLVT (routed: 63.0, 36.6, 0.4%); whole 73.7% RVT, 3.0% SLVT (77.9%, 2.5%) |
| throughput, tile latency | 18,432 cycles a tile at 2 lanes; 14 cycles | 14 | 18,432 | 14 | 18,432 |
| outline | 2:1, fixed at RTL freeze | 69.012 x 69.120 um | 405.000 x 202.500 um | as release 1.1, pins too | as release 1.1, pins, macro places and bands too |
| routing layers | tile M2 to M6, top to M7 | M2 to M6 | M2 to M7, 2,110 of 6,328 M7 tracks reserved in 76 bands | M2 to M6 | the same bands |
| spare cells | 1% to 2% of cells | 240 (1.36%) | 285 (1.68%), 35 used | 240 (1.24%) | 20 groups, 300 (1.59%) |
| clock insertion at SS, registers (sign-off's extraction) | | 222.3 to 249.5 ps | 436.9 to 469.4 ps | 235.1 to 260.6 ps | 464.9 to 512.0 ps, tiles' registers 458.4 to 491.8 ps |
| input hold buffers (polygon, scan) | | | 434, 51 | | 393, 41 (481, 50); polygon hold +27.5 ps (+34.0) |
| scan | full scan, chains by domain | 4 chains of 979 | 9 chains, 1, 2, 6 and 7 inverting | 4 chains of 979 | 9 chains of 4538 (0 to 4), 4536 (5 to 7) and 193 (8), none inverting |
| synthesized cells | at most 34,000 and 32,000 | 16,513 | 15,840 | 16,561 | 15,893 (15,845) |
| sign-off verdict (release-8, --release) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

The sign-off figures are recorded in [runs/signoff.csv](runs/signoff.csv). The run table
[runs/runs.csv](runs/runs.csv) lists every run; runs/rir_tile and runs/rir_top hold the records
of the 1.475 GHz levels, runs/eco those of the ECO flow and release 1.2's change, runs/grade-1600
the grade's trial, closure and correlation records (the worst paths by class, each step's before
and after, the clear_race runs, and the port budgets and the stage against sign-off), and
runs/release-8 the release run with excerpts of its reports (runs/release-5 release 1.3's).

## The 1.6 GHz grade

The grade is built from a copy of the project with the change `saturated` and the grade's own
patches applied (grades/1600: the clock at 625 ps, SLVT for synthesis, the threshold stage, the
tile's core fixed at release 1.1's), so release 1.2's levels and settings stay as they are
(`make grade GRADE=1600 DESIGN=rir_tile`, then `DESIGN=rir_top`; signoff/rir_tile_1600.toml and
rir_top_1600.toml). No RTL change and no retiming were needed. Synthesis maps with all three
flavours by slack, the layout's repairs may not add SLVT, and a last stage on the routed database
first speeds paths under the level's margin by one flavour at a time (under a 30% SLVT cap), and
then swaps every other cell back towards RVT while setup at SS keeps the margin and hold at FF
does not fall. In release-8 it took the tile from 42.4% to 70.0% RVT and the top's own cells from
63.0% to 91.4% (specification, The 1.6 GHz grade).

Release 1.3.1 changed three things against release 1.3 (design review G6 to G8, run record
grade-1600 003):

- The revision 0x02 bench's CLEAR race lengthens one pclk low phase before each CLEAR so that its
  setup edge lands where the sweep aims it, so the sweep reaches the boundary cycle at any ratio of
  the clocks (53 lines added and 23 removed in the patched bench). Run alone it passes at every clk
  period from 600 to 700 ps in 5 ps steps and at 678 ps, and it fails at 625 and 678 ps on a mutant
  that loses a clamp six cycles after CLEAR acts, which the old sweep passes at 678 ps
  (runs/grade-1600/clear_race.txt). CI runs it at 625 and 678 ps (`make race-run PERIOD=<ns>`).
- The grade's repairs on global-route and routed wires read the constraints again, so the port
  budgets count from a register at the mean arrival of the tree that they time (the tree step's
  choice lay 12 ps early at SS by global route), and the last hold buffer of an input comes out
  where every corner keeps the margin without it. The polygon inputs went from 481 to 393 buffers,
  the scan inputs from 50 to 41. The flow's final report, one corner a session, equals sign-off at
  every port group within 0.01 ps (limit 2 ps).
- The threshold stage and the level's SPEF use the extraction that sign-off uses; the router's own
  read the top's worst ends up to 8 ps high and others 21 ps low. The stage then reads each level's
  worst endpoints within -0.2 to +2.0 ps of sign-off, so the margins are 10.5 ps in the tile and
  12.5 ps at the top (10 ps that sign-off keeps plus the most that the stage read above it), where
  release 1.3 needed 15 ps at the top for +10.59 ps. In release-8 the stage read within -10.9 to
  +0.7 ps of sign-off over the top's 1,689 ends within 30 ps of the worst.

## What is closed and what is open

Closed: the specification, the reference model and both benches; the whole RTL, frozen but for
one change after freeze (the class-register clock gate of the bin sorter, design review F1) and
the metal-only change of release 1.2; both levels through routing, fill and GDS at 1.475 GHz with
release 1.2's change, held to the fingerprints of releases 1.1 and 1.2; the 1.6 GHz grade of both
levels through routing, the threshold stage and GDS in release 1.1's slot, with every own check
on the grade (floorplan and bands, spares, scan, reset, Vt, equivalence, clock trees, flat timing,
Liberty, Vt reports, drop-in, stage and port correlation); the grade's top signed off with the
revision 0x02 bench, coverage, mutants and gate-level runs at 625 ps; the ECO flow, whose change
hands off its own abstract, equal to release 1.1's; the hand-off views of both grades; CI from a
clean checkout with an empty HOME (57 steps in 24.3 minutes at low priority beside release-8,
run ci-012 on commit d089279, whose CI scripts the landing commit keeps).

Open, and noticed:

- The grade's top keeps +12.39 ps of setup in sign-off, 2.4 ps more than the 10 ps that its stage
  margin aims at, because the margin covers the input paths that the stage read 2 ps high in run
  top1600-009 and that are not the worst in release-8. Hold at FF is +10.14 ps (release 1.3
  +11.89 ps), on pix_ready, whose single buffer already meets the 11 ps margin on the global routes.
- The polygon inputs still keep +27.5 ps of hold at FF against the 11 ps margin. The trim takes
  out at most one buffer an input, on global-route estimates that read hold 3 to 8 ps below the
  final layout, and the tree step pads on placement estimates first; leaving the inputs to the
  repair on global routes put in more buffers, not fewer (run top1600-007).
- The grade's repairs still run with both corners loaded and choose one reference register for
  both, 0.7 ps off the slow corner's mean at the top and 2.1 ps in the tile; the final report and
  the stage time one corner a session.
- The grade's clock bounds were re-based again, on trees read on sign-off's extraction: the top's
  fast register skew is 37.1 ps and its chip register skew at FF 41.3 ps (bounds 40 and 45 ps),
  run top1600-009's tree read 532.0 ps at SS (bound 548 ps); each bound names its runs.
- The 1.475 GHz flow is unchanged, so release 1.2's inputs carry the tree step's padding (434
  buffers on the polygon inputs, 51 on the scan inputs) and its level SPEF is the router's
  extraction.
- The bench's 1 ps time step makes a 625 ps clk 626 ps long; the race run measures the period
  that it simulates.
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
same checks of each level, and the function lane runs the change's CLEAR race alone at 625 and
678 ps (`make race-run`). Its last line reads `ci: N passed, N failed`.

`make eco DESIGN=<level> ECO=<name>` implements a change described in `eco/<name>/` on the level's
signed-off database, and `make eco-signoff` runs the change's frozen, equiv and slack checks
([eco/README.rst](eco/README.rst)). The project's checks take `ECO=<name>` to judge a change's
result. `make check-base` holds the built levels to release 1.1's fingerprint, and
`make compare-masks` lists the GDS layers that a change touched.

`make signoff` rebuilds every level from a clean build to GDS, checks the base and applies the
release's change of the top (`RELEASE_ECO_rir_top` in the Makefile), checks the changed top
against release 1.2's fingerprint (`make check-change`), builds the 1.6 GHz grade's levels, runs
the whole sign-off one level at a time (rir_tile, the changed top, rir_tile_1600, rir_top_1600)
and then the project's own checks of both grades (Project checks), the grade's among them the
threshold stage and the port paths against sign-off (`stage-correlation`); `SIGNOFF_FLAGS=--release`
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
