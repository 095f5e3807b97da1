# Boatbill-RIR

Boatbill-RIR is the reference image renderer of a die-to-database mask inspection ASIC. It bins
fractured trapezoids into 8-bit area coverage, convolves the raster with eight coherent 9x9
complex kernels and streams the weighted sum of their squared magnitudes as 16-bit intensity. It is
built in ASAP7 at 1.475 GHz as a top level (rir_top) with thirteen 256x64 SRAMs and eight copies of
one hardened convolution tile (rir_tile).

![rir_top routed, run release-3](runs/rir_top/rir_top.png)

*rir_top routed (release 1.1, run release-3; release 1.2 rewires 70 nets on the same cells): sand, standard cells; blue to violet, signal wiring on M2 to M6;
cyan, M7; light stripes, the M7 tracks reserved for the chip; blue frames, the tiles; green, the
SRAMs.*

**Status: release 1.2, signed off.** Release 1.2 is commit 151a7d6. On that commit one
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout (run release-4, 56
minutes on 8 threads) rebuilt release 1.1's layouts, checked them against release 1.1's
fingerprint, applied the change `saturated` and gave SIGNOFF PASS at rir_tile and for the
change's configuration at rir_top (rir_top-saturated) with the release bars, and every one of
the project's own checks passed. The table below gives that run's figures. Later commits change
the source of the changed top's LEF in the hand-off (bc2245f, release 1.1's LEF, since the pins
are frozen), documents and run records. Release 1.1 remains at commit 7a44639 (run release-3),
and release 1.0 at commit 37859ba (run release-1).

Release 1.2 (revision 0x02) adds STATUS bit 4, SATURATED, which records that an intensity was
clamped, and the ID reads 0x5249_5202 (interface specification, section APB registers). It is
a metal-only change of release 1.1's top: 35 of the top's spare cells rewired, nothing added,
removed or moved, and only the masks M2 to M7 and V1 to V6 changed (specification, Revision
0x02; the change in [eco/saturated](eco/saturated/README.rst)). The tile does not change. The
ECO flow learned to build registers from spare flops, carry long wires on spare repeaters,
stitch new flops into scan, check hold at FF and restore dont_touch on the unused spares, and
the release run now holds the rebuilt base to a committed fingerprint of release 1.1 before the
change starts.

## Targets and results

Figures that rest on the SRAM abstract and its typical-only timing view (paths through the SRAMs,
their power, and so the drop) are estimates.

| target | specification | rir_tile | rir_top (release 1.2) | release 1.1 (tile, top) |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C | 678 ps | +12.38 ps | +10.34 ps | +12.38, +11.05 ps |
| hold at FF, 0.77 V, 0 C | met, 8 ps uncertainty | +10.12 ps | +11.21 ps | +10.12, +11.34 ps |
| flat timing between registers, both levels | met | | setup +10.23 ps, hold +10.16 ps | setup +10.54, hold +10.16 ps |
| tile views against flat timing | at most 2 ps optimistic | | two listed hold pins, +2.36 ps at u_tile_7/coef_data[45] (139 ps of slack) | the same two listed pins |
| port budgets | poly 270 ps, pix 305 ps, APB 5 ns | | met in the sign-off's slack check | met |
| throughput | 18,432 cycles a tile at 2 lanes | | 18,432 (top bench, workload run) | 18,432 |
| tile latency | at most 14 cycles | 14 (tile bench) | | 14 |
| outline | 2:1, fixed at RTL freeze | 69.012 x 69.120 um | 405.000 x 202.500 um | same |
| routing layers | tile M2 to M6, top to M7 | M2 to M6 | M2 to M7, 2,110 of 6,328 M7 tracks reserved in 76 bands | same |
| static IR drop | 1.5% a level | 0.53% | 1.41% (1.4084%) | 0.53%, 1.41% |
| Vt mix by cells | SLVT at most 32%, RVT at least 35% | 0% SLVT, 49.6% RVT | own cells 0% SLVT, 73.2% RVT; whole renderer 53.6% RVT | 49.6%, 73.2% (53.6% whole) RVT |
| power at TT, workload | | 16.18 mW | 227.58 mW with the tiles and SRAMs | 16.18, 227.56 mW |
| spare cells | 1% to 2% of cells | 16 groups, 240 cells (1.36%) | 19 groups, 285 cells (1.68%); 35 used by release 1.2, 250 free | 240, 285 |
| clock insertion at SS, registers | | 222.3 to 249.5 ps, skew 27.2 ps (stage 7 late on purpose) | 436.9 to 469.4 ps, skew 32.5 ps; tiles' registers 430.5 to 468.3 ps; pclk 184.0 to 223.4 ps | 222.3-249.5, 436.3-468.3 ps |
| scan | full scan, chains by domain | 4 chains of 979 | 9 chains, tile k's chains inside chain k; chains 1, 2, 6 and 7 one flop longer and inverting, chain 8 two flops longer (integration notes) | same, all non-inverting |
| synthesized cells | at most 34,000 and 32,000 | 16,513 | 15,840 (the change's RTL) | 16,513, 15,796 |
| the change: new paths at SS (run saturated-7, the flow's extraction) | | | clamp into its flag +78.2 ps, CLEAR into its register +121.4 ps, into the sticky register +89.7 ps, the crossing +247.3 ps of its 678 ps bound, read data over 2.2 ns; hold of every patched pin at FF at least 27.3 ps | |

The sign-off figures are recorded in [runs/signoff.csv](runs/signoff.csv) (the tile's from run
tile-010, the changed top's from run saturated-7, which release-4 repeats). The run table [runs/runs.csv](runs/runs.csv) lists
every run. runs/rir_tile and runs/rir_top hold the record of each run that decided something,
runs/eco the trials of the ECO flow and the change's attempts, and runs/release-4 the record of the release run with
excerpts of its reports, its Vt reports and its hand-off manifest.

## What is closed and what is open

Closed: the specification, the reference model and both benches; the whole RTL, frozen but for
one change after freeze (the class-register clock gate of the bin sorter, design review F1) and
the metal-only change of release 1.2; both levels through routing, fill and GDS with their spare
groups, the tile's GDS merged into the top's; the whole sign-off of the tile and of the changed
top in one clean run; the project's own checks on the changed top, the spare check with its list
of used spares, the base fingerprint and the mask comparison among them; the ECO flow, with new
registers, repeaters, scan and a hold check; the hand-off views; CI from a clean checkout with an
empty HOME (33 steps in 19.5 minutes, run ci-007).

Open, and noticed:

- The top's setup margin is 10.34 ps against release 1.1's 11.05 ps. The worst path is the same,
  the broadcast's last stage into u_tile_6/seg_data[7]; the change's new flops load two clock
  leaves and one rerouted neighbour adds 0.4 fF, which moves it by 0.8 ps in the flow's report.
  Hold is 11.21 ps against 11.34 ps. The intensity bits of lane 0 keep 13.1 ps or more of setup
  slack (43.8 ps before), since the change loads the OR of lane 0's clamp (run record runs/eco
  saturated).
- The top's static drop stays 1.41% (1.4084%) of its 1.5%, above release 1.0's 1.395%, for the
  cause given in run record rir_top 009: three attempts did not bring it back.
- Four scan chains (1, 2, 6 and 7) now invert between scan_in and scan_out, because a metal-only
  change cannot add the end inverter; the test program must follow the new chain list.
- The ECO flow's mapper breaks logic into two-input gates: the change took 35 spares where a hand
  count gives 30 (eco/saturated/README.rst). A patched path that misses hold at FF stops the flow;
  repair with spare buffers is not built (none was needed). The estimate of a long path starts at
  the patch net's driver, and a tap's load on a critical net shows only after the route.
- The sign-off's DRC draws 173 of the top's 861 windows. The change's rerouted wiring crosses 79
  windows, of which run release-4 drew 48 (all clean); the other 31 rest on the router's own check
  of the rerouted nets, which was clean. The hand-off's LEF of the top is release 1.1's: the
  abstract written from the change's database, which is read back from DEF, lacked its pin
  shapes, and the pins are frozen.
- Two tile inputs read more optimistic for hold in the tile's Liberty view than in flat timing
  (u_tile_7/coef_data[45], u_tile_1/coef_data[43]), listed with their cause.
- The tile's stage 7 is clocked one buffer late on purpose (register skew 27.2 ps); at the top a
  gated pclk branch has one more buffer level beside the APB spare group.
- No stage swaps cells back towards RVT on the routed database. The SRAMs are the kit's
  abstract, with an empty layout and a typical-only timing view. The design is about half the
  plan's estimated size (148,000 cells rather than 334,000).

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
the change's function checks beside. Its last line reads `ci: N passed, N failed`.

`make eco DESIGN=<level> ECO=<name>` implements a change described in `eco/<name>/` on the level's
signed-off database, and `make eco-signoff` runs the change's frozen, equiv and slack checks
([eco/README.rst](eco/README.rst)). The project's checks take `ECO=<name>` to judge a change's
result. `make check-base` holds the built levels to release 1.1's fingerprint, and
`make compare-masks` lists the GDS layers that a change touched.

`make signoff` rebuilds every level from a clean build to GDS, checks the base and applies the
release's change of the top (`RELEASE_ECO_rir_top` in the Makefile), runs the whole sign-off one
level at a time and then the project's own checks (Project checks); `SIGNOFF_FLAGS=--release` adds the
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
