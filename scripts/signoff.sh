#!/usr/bin/env bash
# Every level rebuilt to GDS and signed off, then the project's own checks, run by `make signoff`
# The sign-off runs go one at a time, the tile first, because the top's levels check
# reads the tile's run. Each verdict is printed and the script fails if any level or
# check misses.
set -uo pipefail

THREADS=${THREADS:-8}
# SIGNOFF_FLAGS=--release for a release run
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}
# The hand-offs' manifests name the run.
RUN=${RUN:-signoff-$(git rev-parse --short=7 HEAD)}
OUT=build/signoff-logs
mkdir -p "$OUT"
failed=()

run() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$OUT/$name.log" 2>&1; then
    echo "   pass"
  else
    echo "   FAIL, see $OUT/$name.log"
    tail -n 15 "$OUT/$name.log" | sed 's/^/   | /'
    failed+=("$name")
  fi
}

# The release's change of the top, applied to the signed-off layout
TOP_ECO=$(make -s --no-print-directory print-release-eco DESIGN=rir_top)
if [ -n "$TOP_ECO" ]; then
  TOP_CONFIG=eco/$TOP_ECO/signoff.toml
  TOP_CHECKS=("ECO=$TOP_ECO")
else
  TOP_CONFIG=signoff/rir_top.toml
  TOP_CHECKS=()
fi

# Layout of every level, as signed off before the change
run tile-flow make final views picture record DESIGN=rir_tile THREADS="$THREADS"
run top-flow make final views picture record DESIGN=rir_top THREADS="$THREADS"

# The change starts only from the layouts that were signed off.
if [ -n "$TOP_ECO" ]; then
  run base-fingerprint make check-base
  if [ ${#failed[@]} -eq 0 ]; then
    # A change made on an earlier change's layout builds that one first, as released.
    TOP_ECO_BASE=$(python3 scripts/eco/eco_config.py --eco "eco/$TOP_ECO" --design rir_top --base-of)
    if [ -n "$TOP_ECO_BASE" ]; then
      run top-eco-base make eco DESIGN=rir_top ECO="$TOP_ECO_BASE" THREADS="$THREADS"
      run base-change-fingerprint make check-change CHANGE_NAME="$TOP_ECO_BASE"
    fi
    run top-eco make eco DESIGN=rir_top ECO="$TOP_ECO" THREADS="$THREADS"
    run top-eco-record make record DESIGN=rir_top ECO="$TOP_ECO" THREADS="$THREADS"
    run change-fingerprint make check-change CHANGE_NAME="$TOP_ECO"
  else
    echo "   the change is not applied to a layout that differs from the signed-off one"
    failed+=("top-eco")
  fi
fi

# Each speed grade's levels from its own copy of the project, the top on the grade's tile
GRADES=(1600)
for grade in "${GRADES[@]}"; do
  run "grade-$grade-tile-flow" make grade GRADE="$grade" DESIGN=rir_tile THREADS="$THREADS"
  run "grade-$grade-top-flow" make grade GRADE="$grade" DESIGN=rir_top THREADS="$THREADS"
done

# The sign-off command, one level at a time
run tile-signoff signoff run signoff/rir_tile.toml $SIGNOFF_FLAGS -j "$THREADS" --out build/signoff/rir_tile
run top-signoff signoff run "$TOP_CONFIG" $SIGNOFF_FLAGS -j "$THREADS" --out build/signoff/rir_top
grep -h '^SIGNOFF' "$OUT/tile-signoff.log" "$OUT/top-signoff.log"
for grade in "${GRADES[@]}"; do
  for design in rir_tile rir_top; do
    run "$design-$grade-signoff" signoff run "signoff/${design}_$grade.toml" $SIGNOFF_FLAGS -j "$THREADS" \
      --out "build/signoff/${design}_$grade"
    grep -h '^SIGNOFF' "$OUT/$design-$grade-signoff.log"
  done
done

# The project's own checks
for design in rir_tile rir_top; do
  if [ "$design" = rir_top ]; then
    extra=("${TOP_CHECKS[@]}")
  else
    extra=()
  fi
  run "$design-floorplan" make check DESIGN="$design" "${extra[@]}"
  run "$design-scan" make check-scan DESIGN="$design" "${extra[@]}"
  run "$design-reset" make check-reset DESIGN="$design" "${extra[@]}"
  run "$design-vt" make check-vt DESIGN="$design" "${extra[@]}"
  run "$design-equivalence" make equivalence DESIGN="$design" "${extra[@]}"
  run "$design-clock" make check-clock DESIGN="$design" "${extra[@]}"
done
run flat-timing make check-flat DESIGN=rir_top
run liberty make check-liberty
for design in rir_tile rir_top; do
  run "$design-vt-report" make check-vt-report DESIGN="$design"
done

# The project's own checks of each grade, run in the grade's copy on its levels, and its
# drop-in against release 1.1's levels
for grade in "${GRADES[@]}"; do
  for design in rir_tile rir_top; do
    run "$design-$grade-dropin" make check-dropin GRADE="$grade" DESIGN="$design"
    for check in check check-scan check-reset check-vt equivalence check-clock; do
      run "$design-$grade-$check" make grade-run GRADE="$grade" DESIGN="$design" GRADE_TARGETS="$check"
    done
  done
  run "flat-timing-$grade" make grade-run GRADE="$grade" DESIGN=rir_top GRADE_TARGETS=check-flat
  run "liberty-$grade" make grade-run GRADE="$grade" DESIGN=rir_top GRADE_TARGETS=check-liberty
  for design in rir_tile rir_top; do
    run "$design-$grade-vt-report" make grade-run GRADE="$grade" DESIGN="$design" GRADE_TARGETS=check-vt-report
    run "$design-$grade-correlation" make grade-run GRADE="$grade" DESIGN="$design" GRADE_TARGETS=stage-correlation
  done
done

# Each level's power by part and its cells by origin, reconciled with the sign-off runs
run rir_tile-power-split make power-split cell-origin DESIGN=rir_tile
run rir_top-power-split make power-split cell-origin DESIGN=rir_top "${TOP_CHECKS[@]}"
for grade in "${GRADES[@]}"; do
  for design in rir_tile rir_top; do
    run "$design-$grade-power-split" make grade-run GRADE="$grade" DESIGN="$design" GRADE_TARGETS="power-split cell-origin"
  done
done

# Both hand-offs, each timed from its own files as a chip team times it, against sign-off
run handoff make handoff RUN="$RUN"
run handoff-timing make check-handoff-timing
for grade in "${GRADES[@]}"; do
  run "handoff-$grade" make grade-run GRADE="$grade" GRADE_TARGETS="handoff RUN=$RUN"
  run "handoff-timing-$grade" make check-handoff-timing HANDOFF_TIMING_DIR="build/handoff_$grade" \
    HANDOFF_TIMING_TILE_SIGNOFF="build/signoff/rir_tile_$grade" HANDOFF_TIMING_TOP_SIGNOFF="build/signoff/rir_top_$grade"
done

# What the change did to the masks of the layout that it was made on, and the sign-off's DRC
# windows over its wiring
if [ -n "$TOP_ECO" ]; then
  before_gds=build/rir_top/rir_top.gds
  if [ -n "${TOP_ECO_BASE:-}" ]; then
    before_gds="build/rir_top/eco/$TOP_ECO_BASE/rir_top.gds"
  fi
  run top-masks make compare-masks BEFORE_GDS="$before_gds" \
    AFTER_GDS="build/rir_top/eco/$TOP_ECO/rir_top.gds" OUT="build/rir_top/eco/$TOP_ECO/masks"
  eco_dir="build/rir_top/eco/$TOP_ECO"
  sed -n 's/^rerouted //p' "$eco_dir/layout.txt" > "$eco_dir/rerouted_nets.txt"
  run top-drc-windows make drc-windows DRC_DEF="$eco_dir/rir_top.def" DRC_NETS="$eco_dir/rerouted_nets.txt" \
    OUT="$eco_dir/windows"
fi

for name in "${failed[@]}"; do
  echo "failed: $name"
done
[ ${#failed[@]} -eq 0 ]
