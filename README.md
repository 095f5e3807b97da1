# Boatbill-RIR

Boatbill-RIR is the reference image renderer of a die-to-database mask inspection ASIC. It bins
fractured trapezoids into 8-bit area coverage, convolves the raster with eight coherent 9x9
complex kernels and streams the weighted sum of their squared magnitudes as 16-bit intensity. It is
built in ASAP7 at 1.475 GHz as a top level (rir_top) with thirteen 256x64 SRAMs and eight copies of
one hardened convolution tile (rir_tile).

![rir_top routed, run top-007](runs/rir_top/rir_top.png)

**Status: both levels give SIGNOFF PASS** in their whole sign-off runs (rir_tile on run tile-003,
rir_top on run top-007), and the project's own checks pass on those layouts. The release is not
declared yet, because `make signoff` has not yet rebuilt and judged every level in one run from a
clean checkout. The RTL is frozen at commit 764b7b7.

## Targets and results

Each figure names its run. Runs tile-003 and top-007 are built from the flow of commits 1f75cac and
ac64686 on the RTL of 764b7b7. Figures that rest on the SRAM abstract and its typical-only timing
view (paths through the SRAMs, their power) are estimates.

| target | specification | rir_tile | rir_top | run |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C | 678 ps | +8.17 ps | +17.0 ps | tile-003, top-007 |
| hold at FF | met, 8 ps uncertainty | +9.69 ps | +10.4 ps | tile-003, top-007 |
| flat timing, both levels | met | setup +8.15 ps, hold +9.69 ps between registers | | flat check on top-007 and tile-003 |
| port budgets | poly 270 ps, pix 305 ps, APB 5 ns | | met in the top's slack check | top-007 |
| throughput | 18,432 cycles a tile at 2 lanes | | 18,432 | top bench +test=workload |
| tile latency | at most 14 cycles | 14 | | tile bench, every run |
| tile utilization | 68% | 68.0% at floorplan | | tile-001 |
| outline | 2:1 | 69.012 x 69.120 um | 405.000 x 202.500 um | tile-003, top-007 |
| tile channels | at most 10 um | | 6.588 um | top-007 |
| routing layers | tile M2 to M6, top to M7 | M2 to M6 | M2 to M7, 33.3% of M7 tracks reserved | tile-003, top-007 |
| static IR drop | 1.5% a level | 0.52% | 1.39% | tile-003, top-007 |
| Vt mix | SLVT at most 32%, RVT at least 35% | 0% SLVT, 49.5% RVT | 0% SLVT, 71.0% RVT | tile-003, top-007 (check-vt) |
| power at TT, workload | | 16.0 mW | 226.8 mW with the tiles and SRAMs | tile-003, top-007 |
| scan | full scan, chains by domain | 4 chains of 979 | 9 chains, the tiles' inside chains 0 to 7 | check-scan |
| cells | the plan estimated 38,000 a tile and 30,000 top | 16,513 synthesized | 15,958 synthesized | tile-001, top-001 |

## What is closed and what is open

Closed: the specification, the reference model and both benches; the whole RTL, frozen; constraints
by mode; both levels through routing, fill and GDS, with the tile's GDS merged into the top's; the
whole sign-off of each level (SIGNOFF PASS, figures recorded in runs/signoff.csv); the project's own
checks (scan shift, reset from X, Vt mix, floorplan, equivalence, flat timing); CI from a clean
checkout in about 20 minutes (run ci-001).

Open:

- One `make signoff` run from a clean checkout, which rebuilds both levels and runs the whole
  sign-off one level at a time (about 1.5 hours), has not been made. The two passing runs used the
  same flow and layouts, the top's with the tile's routed views and GDS copied from the tile's run.
- No stage swaps cells back towards RVT on the routed database. Both levels meet the Vt targets
  without one (no SLVT, 49.5% and 71.0% RVT).
- Thin margins: the top's static drop is 1.39% against 1.5%, the tile's setup slack 8.2 ps. The
  enable of the clock gate u_front.u_sorter.u_class_gate passes eight levels of logic and is clocked
  about 200 ps early, so it read -24.8 ps at global route and only the repair on routed wires
  closes it. A register on that enable would make it robust, and needs an RTL change after freeze.
- The final DEF of rir_top drops the M7 routing blockages of the reservation, which the placed and
  routed DEFs still hold. No M7 wire of the routed top lies in a reserved band (checked on the
  routed DEF of run ci-001), and the top's abstract LEF leaves the bands free.
- DRC runs on a sample of windows, as the sign-off command does at this size.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's unit tests and `signoff run --only lock,design,bench,coverage,mutants`
at both levels, beside the flow at full size through detailed routing and GDS at both levels, and
then for each level the routing gate (unrouted nets, router DRC, slack not on the pending list),
the floorplan and scan check, `signoff run --early`, equivalence with the RTL and the scan shift,
reset and Vt-mix checks. Its last line reads `ci: N passed, N failed`.

`make signoff` rebuilds every level from a clean build to GDS, runs the whole sign-off one level at
a time and then the project's own checks. `make final DESIGN=rir_tile` (or `rir_top`) runs one
level's flow. Each stage keeps a hash of its inputs under `build/`, so one command rebuilds every
result from the committed files and a change reruns only the stages after it. The top needs the
tile's views, so the tile is built first.

## Tools

The project needs the sign-off command `signoff`, which judges every level and whose verdict is
the only one that counts as signed off. Synthesis, place and route, simulation and equivalence
checking run on the team's tools, which are named only in [tools/](tools/README.rst) with their
versions and the step each one runs. The layout scripts keep to OpenROAD's commands and run on the
OpenROAD flow scripts installed with the machine.

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the design, its arithmetic, schedule, clocks, floorplan and sizes |
| [doc/interface.rst](doc/interface.rst) | ports, registers and protocols, fully enough to verify from |
| [doc/design_review.rst](doc/design_review.rst) | the review findings, their fixes and what covers each |
| [doc/integration.rst](doc/integration.rst) | notes for the chip team |
| [doc/checks.rst](doc/checks.rst) | the project's own checks |
| [doc/verification.rst](doc/verification.rst) | mutants that no port shows |
| [runs/](runs/runs.csv) | the run table and the record of each run that decided something |
