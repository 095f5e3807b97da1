#!/usr/bin/env bash
# Continuous-integration steps, run by `make ci`
# Three lanes run side by side: the function checks, the 1.475 GHz layout flow and the
# 1.6 GHz grade's layout flow, on 4, 5 and 5 cores, with the layout checks on 2 more.
# Every step runs even when an earlier one failed, unless it needs that step's output,
# so one run shows every miss.
set -uo pipefail

LAYOUT_THREADS=${LAYOUT_THREADS:-5}
GRADE_THREADS=${GRADE_THREADS:-5}
FUNCTION_JOBS=${FUNCTION_JOBS:-2}
CHECK_JOBS=${CHECK_JOBS:-2}
OUT=build/ci-logs
rm -rf "$OUT"
mkdir -p "$OUT/steps"

# step LANE NAME COMMAND...: runs one step and records its verdict
step() {
  local lane=$1 name=$2
  shift 2
  local start=$SECONDS
  if "$@" > "$OUT/$name.log" 2>&1; then
    echo "pass $name $((SECONDS - start))" > "$OUT/steps/$name"
  else
    echo "FAIL $name $((SECONDS - start))" > "$OUT/steps/$name"
  fi
  echo "[$lane] $(cat "$OUT/steps/$name") s"
}

passed() {
  grep -q '^pass' "$OUT/steps/$1" 2>/dev/null
}

# A step of another lane that this one reads; a step that never comes counts after 40 minutes
wait_step() {
  local waited=0
  while [ ! -f "$OUT/steps/$1" ] && [ $waited -lt 2400 ]; do
    sleep 10
    waited=$((waited + 10))
  done
}

function_lane() {
  step function model python3 -m unittest discover -s model
  step function spare-cases make check-spare-cases
  step function eco-test make eco-test
  step function fingerprint-cases make check-fingerprint-cases
  step function layout-compare-tests make test-layout-compare
  step function power-split-cases make check-power-split-cases
  step function handoff-timing-cases make check-handoff-timing-cases
  # The change's CLEAR race at the grade's clock and at release 1.2's, so that a ratio of
  # the clocks can't hide a fault of the sweep
  step function race-625 make race-run PERIOD=0.625 RACE_BUILD=build/ci-race/625
  step function race-678 make race-run PERIOD=0.678 RACE_BUILD=build/ci-race/678
  step function tile-function signoff run signoff/rir_tile.toml --only lock,design,bench,coverage,mutants \
    -j "$FUNCTION_JOBS" --out "$OUT/tile-function" &
  step function top-function signoff run signoff/rir_top.toml --only lock,design,bench,coverage,mutants \
    -j "$FUNCTION_JOBS" --out "$OUT/top-function" &
  eco_function &
  wait
}

# The release's change of the top: its patched sources in a folder of their own, since
# the layout lane builds the change itself
eco_function() {
  local eco
  eco=$(make -s --no-print-directory print-release-eco DESIGN=rir_top)
  [ -n "$eco" ] || return 0
  step function top-eco-source make eco-source DESIGN=rir_top ECO="$eco" BUILD=build/ci-function/rir_top
  if passed top-eco-source; then
    step function top-eco-function signoff run "eco/$eco/signoff.toml" -D build=build/ci-function/rir_top \
      --only lock,design,bench,coverage,mutants -j "$FUNCTION_JOBS" --out "$OUT/top-eco-function"
  fi
}

# A level's checks and its parasitics and views of record run in the background, one at a
# time, since each make rewrites the level's stage hashes. The next level's flow and the
# change go on meanwhile. A step that reads the stage stamps takes the flow's thread count,
# which the synthesis stage's hash holds, or it would build the level again.
layout_level() {
  local design=$1
  step layout "$design-flow" make final views picture DESIGN="$design" THREADS="$LAYOUT_THREADS"
  if ! passed "$design-flow"; then
    return
  fi
  step layout "$design-route" make check-route DESIGN="$design" THREADS="$LAYOUT_THREADS"
  layout_checks "$design" &
  if [ "$design" = rir_top ]; then
    layout_eco
  fi
}

# The top's sign-off configurations time the tiles by the tile's views of record.
layout_checks() {
  local design=$1
  if [ "$design" = rir_top ]; then
    wait_step rir_tile-record
  fi
  step layout "$design-floorplan" make check DESIGN="$design" THREADS="$LAYOUT_THREADS"
  step layout "$design-early" signoff run "signoff/$design.toml" --early "build/$design/placed.def" \
    -j "$CHECK_JOBS" --out "$OUT/$design-early"
  step layout "$design-equivalence" make equivalence DESIGN="$design"
  step layout "$design-scan" make check-scan DESIGN="$design"
  step layout "$design-reset" make check-reset DESIGN="$design"
  step layout "$design-vt" make check-vt DESIGN="$design"
  step layout "$design-clock" make check-clock DESIGN="$design"
  step layout "$design-record" make record DESIGN="$design" THREADS="$LAYOUT_THREADS"
}

# The release's change of the top, built from the base after checking that the base is
# the signed-off layout. A change made on an earlier change's layout builds that one first.
layout_eco() {
  local eco base
  eco=$(make -s --no-print-directory print-release-eco DESIGN=rir_top)
  [ -n "$eco" ] || return 0
  step layout base-fingerprint make check-base
  base=$(python3 scripts/eco/eco_config.py --eco "eco/$eco" --design rir_top --base-of)
  if [ -n "$base" ]; then
    step layout top-eco-base make eco DESIGN=rir_top ECO="$base" THREADS="$LAYOUT_THREADS"
    if ! passed top-eco-base; then
      return
    fi
    step layout base-change-fingerprint make check-change CHANGE_NAME="$base" &
  fi
  step layout top-eco make eco DESIGN=rir_top ECO="$eco" THREADS="$LAYOUT_THREADS"
  if ! passed top-eco; then
    return
  fi
  wait_step rir_tile-record
  step layout top-eco-signoff make eco-signoff DESIGN=rir_top ECO="$eco" THREADS="$CHECK_JOBS" &
  step layout change-fingerprint make check-change CHANGE_NAME="$eco"
  step layout top-eco-floorplan make check DESIGN=rir_top ECO="$eco" THREADS="$LAYOUT_THREADS"
  step layout top-eco-equivalence make equivalence DESIGN=rir_top ECO="$eco"
  step layout top-eco-scan make check-scan DESIGN=rir_top ECO="$eco"
  step layout top-eco-record make record DESIGN=rir_top ECO="$eco" THREADS="$LAYOUT_THREADS"
  wait
}

layout_lane() {
  layout_level rir_tile
  if passed rir_tile-flow; then
    layout_level rir_top
  else
    echo "FAIL rir_top-flow 0" > "$OUT/steps/rir_top-flow"
    echo "[layout] rir_top-flow not run: the tile's views were not built"
  fi
  wait
}

# The 1.6 GHz grade's levels, from the grade's copy of the project, in build folders of
# their own beside the 1.475 GHz levels
grade_level() {
  local grade=$1 design=$2
  step grade "$design-$grade-flow" make grade GRADE="$grade" DESIGN="$design" THREADS="$GRADE_THREADS" \
    GRADE_TARGETS="final views"
  if ! passed "$design-$grade-flow"; then
    return
  fi
  step grade "$design-$grade-route" make grade-run GRADE="$grade" DESIGN="$design" THREADS="$GRADE_THREADS" \
    GRADE_TARGETS=check-route
  wait_step "$design-flow"
  step grade "$design-$grade-dropin" make check-dropin GRADE="$grade" DESIGN="$design"
  for check in check equivalence check-scan check-reset check-vt check-clock; do
    step grade "$design-$grade-$check" make grade-run GRADE="$grade" DESIGN="$design" THREADS="$GRADE_THREADS" \
      GRADE_TARGETS="$check"
  done
  step grade "$design-$grade-early" signoff run "signoff/${design}_$grade.toml" --early "build/${design}_$grade/placed.def" \
    -j "$GRADE_THREADS" --out "$OUT/$design-$grade-early"
}

grade_lane() {
  step grade dropin-cases make check-dropin-cases
  grade_level 1600 rir_tile
  if passed rir_tile-1600-flow; then
    grade_level 1600 rir_top
  else
    echo "FAIL rir_top-1600-flow 0" > "$OUT/steps/rir_top-1600-flow"
    echo "[grade] rir_top-1600-flow not run: the grade's tile was not built"
  fi
}

function_lane &
layout_lane &
grade_lane &
wait

# Verdict
passes=$(grep -l '^pass' "$OUT"/steps/* | wc -l)
fails=$(grep -l '^FAIL' "$OUT"/steps/* | wc -l)
for file in $(grep -l '^FAIL' "$OUT"/steps/*); do
  name=$(basename "$file")
  echo "failed: $name, last lines of $OUT/$name.log:"
  tail -n 20 "$OUT/$name.log" | sed 's/^/  | /'
done
echo "ci: $passes passed, $fails failed"
[ "$fails" -eq 0 ]
