# Boatbill-RIR

Boatbill-RIR is the reference image renderer of a die-to-database mask inspection ASIC. It bins
fractured trapezoids into 8-bit area coverage, convolves the raster with eight coherent 9x9
complex kernels and streams the weighted sum of their squared magnitudes as 16-bit intensity. It is
built in ASAP7 at 1.475 GHz as a top level (rir_top) with thirteen 256x64 SRAMs and eight copies of
one hardened convolution tile (rir_tile).

![rir_top routed, run release-1](runs/rir_top/rir_top.png)

*rir_top routed (run release-1): sand, standard cells; blue to violet, signal wiring on M2 to M6;
cyan, M7; light stripes, the M7 tracks reserved for the chip; blue frames, the tiles; green, the
SRAMs.*

**Status: release 1.0, signed off.** Release 1.0 is commit 37859ba. On that commit one
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout (run release-1, 37.5 minutes on 8
threads) rebuilt both levels, gave SIGNOFF PASS at rir_tile and at rir_top with the release bars,
and every one of the project's own checks passed. The table below gives that run's figures. Later
commits change only documents and run records.

## Targets and results

Figures that rest on the SRAM abstract and its typical-only timing view (paths through the SRAMs,
their power, and so the drop) are estimates.

| target | specification | rir_tile | rir_top |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C | 678 ps | +8.17 ps | +5.37 ps |
| hold at FF, 0.77 V, 0 C | met, 8 ps uncertainty | +9.69 ps | +7.21 ps |
| flat timing between registers, both levels | met | | setup +4.61 ps, hold +9.10 ps |
| tile views against flat timing | at most 2 ps optimistic | | one hold pin at +2.73 ps, listed (160 ps of slack) |
| port budgets | poly 270 ps, pix 305 ps, APB 5 ns | | met in the sign-off's slack check |
| throughput | 18,432 cycles a tile at 2 lanes | | 18,432 (top bench, workload run) |
| tile latency | at most 14 cycles | 14 (tile bench) | |
| outline | 2:1, fixed at RTL freeze | 69.012 x 69.120 um | 405.000 x 202.500 um |
| tile channels | at most 10 um | | 6.588 um |
| routing layers | tile M2 to M6, top to M7 | M2 to M6 | M2 to M7, 2,110 of 6,328 M7 tracks reserved in 76 bands |
| static IR drop | 1.5% a level | 0.52% | 1.39% |
| Vt mix by cells | SLVT at most 32%, RVT at least 35% | 0% SLVT, 49.5% RVT | own cells 0% SLVT, 71.5% RVT; whole renderer 53.4% RVT |
| power at TT, workload | | 16.0 mW | 226.2 mW with the tiles and SRAMs |
| clock insertion at SS, registers | | 231.5 to 247.2 ps, skew 15.6 ps | 418.2 to 465.9 ps, skew 47.7 ps; tiles' registers 417.7 to 448.4 ps |
| scan | full scan, chains by domain | 4 chains of 979 | 9 chains, tile k's chains inside chain k |
| synthesized cells | at most 34,000 and 32,000 | 16,513 | 15,852 |

The sign-off figures are recorded in [runs/signoff.csv](runs/signoff.csv). The run table
[runs/runs.csv](runs/runs.csv) lists every run. runs/rir_tile and runs/rir_top hold the record of
each run that decided something, and runs/release-1 the record of the release run with excerpts of
its reports, its Vt reports and its hand-off manifest.

## What is closed and what is open

Closed: the specification, the reference model and both benches; the whole RTL, frozen but for
one change after freeze (the class-register clock gate of the bin sorter, design review F1); both
levels through routing, fill and GDS, with the tile's GDS merged into the top's; the whole sign-off
of each level in one clean run; the project's own checks; the hand-off views; CI from a clean
checkout with an empty HOME (21 steps in 9.5 minutes, run ci-003).

Open, and noticed:

- Margins are thin. The top's drop is 1.39% of its 1.5%, and routed setup is +5.37 ps at the top
  (the broadcast's last stage into u_tile_4) and +8.17 ps in the tile.
- The tile's clock tree is seven cells deep (232 to 247 ps at SS), and the top's registers are
  balanced to it. A trial with LVT tree buffers, larger leaf clusters and gate copies (run tile-005)
  took 23 ps off at SS but gave back 4.1 ps of hold, so it was not kept. The gate cell is fixed in
  the RTL wrapper.
- One tile input (u_tile_1/coef_data[43]) reads 2.73 ps more optimistic for hold in the tile's
  Liberty view than in flat timing, because a long wire to its input buffer is lumped into the pin
  capacitance. It is listed, with that cause, among the Liberty check's known misses.
- No stage swaps cells back towards RVT on the routed database. Both levels meet the Vt targets
  without one.
- DRC runs on a sample of windows, as the sign-off command does at this size. The SRAMs are the
  kit's abstract, with an empty layout and a typical-only timing view.
- The design is about half the plan's estimated size (148,000 cells rather than 334,000). Three
  lanes would come nearer but break the schedule (specification, Throughput and the sizing
  parameter).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's unit tests and `signoff run --only lock,design,bench,coverage,mutants`
at both levels, beside the flow at full size through detailed routing and GDS at both levels, and
then for each level the routing gate, the floorplan, scan and reserved-band check,
`signoff run --early`, equivalence with the RTL, and the scan shift, reset, Vt-mix and clock-tree
checks. Its last line reads `ci: N passed, N failed`.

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
