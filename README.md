# Boatbill-RIR

Boatbill-RIR is the reference image renderer of a die-to-database mask inspection ASIC. It bins
fractured trapezoids into 8-bit area coverage, convolves the raster with eight coherent 9x9
complex kernels and streams the weighted sum of their squared magnitudes as 16-bit intensity. It is
built in ASAP7 at 1.475 GHz as a top level (rir_top) with thirteen 256x64 SRAMs and eight copies of
one hardened convolution tile (rir_tile).

![rir_top routed, run release-3](runs/rir_top/rir_top.png)

*rir_top routed (run release-3): sand, standard cells; blue to violet, signal wiring on M2 to M6;
cyan, M7; light stripes, the M7 tracks reserved for the chip; blue frames, the tiles; green, the
SRAMs.*

**Status: release 1.1, signed off.** Release 1.1 is commit 7a44639. On that commit one
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout (run release-3, 40.5 minutes on 8
threads) rebuilt both levels, gave SIGNOFF PASS at rir_tile and at rir_top with the release bars,
and every one of the project's own checks passed. The table below gives that run's figures, and
later commits change only documents and run records. Release 1.0 remains at commit 37859ba (run
release-1).

Release 1.1 changes no function. It adds spare-cell groups to both levels (specification, Spare
cells), an ECO flow that changes a signed-off layout from changed RTL without moving what is there
(`make eco`, see [eco/README.rst](eco/README.rst)), and the closure work that keeps release 1.0's
margins with the spares in place: the tile's stage 7 registers take their clock one buffer late,
and the repair targets of both levels were set from the floors (run records rir_tile 006 and
rir_top 009).

## Targets and results

Figures that rest on the SRAM abstract and its typical-only timing view (paths through the SRAMs,
their power, and so the drop) are estimates.

| target | specification | rir_tile | rir_top | release 1.0 (tile, top) |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C | 678 ps | +12.38 ps | +11.05 ps | +8.17, +5.37 ps |
| hold at FF, 0.77 V, 0 C | met, 8 ps uncertainty | +10.12 ps | +11.34 ps | +9.69, +7.21 ps |
| flat timing between registers, both levels | met | | setup +10.54 ps, hold +10.16 ps | setup +4.61, hold +9.10 ps |
| tile views against flat timing | at most 2 ps optimistic | | two listed hold pins, +2.36 ps at u_tile_7/coef_data[45] (139 ps of slack) | one listed hold pin at +2.73 ps |
| port budgets | poly 270 ps, pix 305 ps, APB 5 ns | | met in the sign-off's slack check | met |
| throughput | 18,432 cycles a tile at 2 lanes | | 18,432 (top bench, workload run) | 18,432 |
| tile latency | at most 14 cycles | 14 (tile bench) | | 14 |
| outline | 2:1, fixed at RTL freeze | 69.012 x 69.120 um | 405.000 x 202.500 um | same |
| routing layers | tile M2 to M6, top to M7 | M2 to M6 | M2 to M7, 2,110 of 6,328 M7 tracks reserved in 76 bands | same |
| static IR drop | 1.5% a level | 0.53% | 1.41% | 0.52%, 1.39% |
| Vt mix by cells | SLVT at most 32%, RVT at least 35% | 0% SLVT, 49.6% RVT | own cells 0% SLVT, 73.2% RVT; whole renderer 53.6% RVT | 49.5%, 71.5% (53.4% whole) RVT |
| power at TT, workload | | 16.18 mW | 227.6 mW with the tiles and SRAMs | 16.02, 226.2 mW |
| spare cells | 1% to 2% of cells | 16 groups, 240 cells (1.36%) | 19 groups, 285 cells (1.69%) | none |
| clock insertion at SS, registers | | 222.3 to 249.5 ps, skew 27.2 ps (stage 7 late on purpose) | 436.3 to 468.3 ps, skew 32.1 ps; tiles' registers 429.6 to 467.5 ps | 231.5-247.2, 418.2-465.9 ps |
| scan | full scan, chains by domain | 4 chains of 979 | 9 chains, tile k's chains inside chain k | same |
| synthesized cells | at most 34,000 and 32,000 | 16,513 | 15,796 | 16,513, 15,852 |

The sign-off figures are recorded in [runs/signoff.csv](runs/signoff.csv) (from runs tile-010 and
top-010/top-011, which release-2 and release-3 repeat). The run table [runs/runs.csv](runs/runs.csv) lists
every run. runs/rir_tile and runs/rir_top hold the record of each run that decided something,
runs/eco the trials of the ECO flow, and runs/release-3 the record of the release run with
excerpts of its reports, its Vt reports and its hand-off manifest.

## What is closed and what is open

Closed: the specification, the reference model and both benches; the whole RTL, frozen but for
one change after freeze (the class-register clock gate of the bin sorter, design review F1); both
levels through routing, fill and GDS with their spare groups, the tile's GDS merged into the top's;
the whole sign-off of each level in one clean run; the project's own checks, the spare check among
them; the ECO flow, tried once at each kind (runs/eco/trials.rst); the hand-off views; CI from a
clean checkout with an empty HOME (23 steps in 10.2 minutes, run ci-005).

Open, and noticed:

- The top's static drop is 1.41% (1.4084%) of its 1.5%, above release 1.0's 1.395%. The worst
  drop lies at the tiles, which draw their own sign-off power, and each tile now draws 16.18 mW
  against 16.03 mW, from the repair buffers that its setup and hold floors need. Three attempts
  did not bring it back: trimming the tile's repair targets (16.38 to 16.18 mW, kept), wider M7
  straps (setup fell to +2.0 ps) and power recovery in the tile (hold fell to +4.9 ps). Run
  record rir_top 009.
- The tile's stage 7 is clocked one buffer late on purpose, so its register skew reads 27.2 ps at
  SS; the clock-tree bounds say so. The tile's tree is still seven cells deep.
- At the top, a spare group sits among the APB registers, and one gated pclk branch took one
  more buffer level (pclk skew 33.9 ps at a 10 ns period). The top's clk registers lie 8.1 ps
  after the tiles' registers by the mean at SS (within the 10 ps the port budgets allow).
- The ECO flow's metal-only patch is larger than a hand patch (18 spares for a two-bit constant),
  endpoints that change on very few random patterns rest on the sign-off's equivalence proof, a
  change that adds or removes a register is refused, and a metal-only patch gets no hold repair.
  The ECO's database is read back from its DEF, so the remaining spares lose dont_touch there.
- Two tile inputs read more optimistic for hold in the tile's Liberty view than in flat timing,
  because the tile's long wire from the pin to its register is lumped into the pin capacitance:
  u_tile_7/coef_data[45] at +2.36 ps (139 ps of slack), which first failed the check in run
  release-2 and is now listed, and u_tile_1/coef_data[43], listed in release 1.0 at +2.73 ps and
  now +0.00 ps.
- No stage swaps cells back towards RVT on the routed database. Both levels meet the Vt targets
  without one.
- DRC runs on a sample of windows, as the sign-off command does at this size. The SRAMs are the
  kit's abstract, with an empty layout and a typical-only timing view.
- The design is about half the plan's estimated size (148,000 cells rather than 334,000).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's unit tests and `signoff run --only lock,design,bench,coverage,mutants`
at both levels, beside the flow at full size through detailed routing and GDS at both levels, and
then for each level the routing gate, the floorplan, scan, spare and reserved-band check,
`signoff run --early`, equivalence with the RTL, and the scan shift, reset, Vt-mix and clock-tree
checks, and the spare check's and the ECO flow's own tests. Its last line reads
`ci: N passed, N failed`.

`make eco DESIGN=<level> ECO=<name>` implements a change described in `eco/<name>/` on the level's
signed-off database, and `make eco-signoff` runs the change's frozen, equiv and slack checks
([eco/README.rst](eco/README.rst)).

`make signoff` rebuilds every level from a clean build to GDS, runs the whole sign-off one level at
a time and then the project's own checks (Project checks); `SIGNOFF_FLAGS=--release` adds the
release bars. `make final DESIGN=rir_tile` (or `rir_top`) runs one level's flow. Each stage keeps a
hash of its inputs under `build/`, so one command rebuilds every result from the committed files
and a change reruns only the stages after it. The top needs the tile's views, so the tile is built
first.

## Hand-off

After `make signoff`, `make handoff RUN=<name>` writes to `build/handoff/` each level's GDS (the
top's with the tile merged), abstract LEF (the top's with the reserved M7 bands open), Liberty at
SS, TT and FF, netlist, SPEF, mode constraints as written and resolved, and Vt report, with a
manifest of the files, the run and the commit. The integration notes (Boatbill-RIR integration) give the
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
