#!/usr/bin/env bash
# Continuous-integration steps, run by `make ci`
# Two lanes run side by side: the function checks on 6 cores and the layout flow on 8.
# Every step runs even when an earlier one failed, unless it needs that step's output,
# so one run shows every miss.
set -uo pipefail

LAYOUT_THREADS=${LAYOUT_THREADS:-8}
FUNCTION_JOBS=${FUNCTION_JOBS:-3}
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

function_lane() {
  step function model python3 -m unittest discover -s model
  step function spare-cases make check-spare-cases
  step function eco-test make eco-test
  step function fingerprint-cases make check-fingerprint-cases
  step function layout-compare-tests make test-layout-compare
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

layout_level() {
  local design=$1
  step layout "$design-flow" make final views picture DESIGN="$design" THREADS="$LAYOUT_THREADS"
  if ! passed "$design-flow"; then
    return
  fi
  step layout "$design-route" make check-route DESIGN="$design" THREADS="$LAYOUT_THREADS"
  step layout "$design-floorplan" make check DESIGN="$design"
  step layout "$design-early" signoff run "signoff/$design.toml" --early "build/$design/placed.def" \
    -j "$LAYOUT_THREADS" --out "$OUT/$design-early"
  step layout "$design-equivalence" make equivalence DESIGN="$design"
  step layout "$design-scan" make check-scan DESIGN="$design"
  step layout "$design-reset" make check-reset DESIGN="$design"
  step layout "$design-vt" make check-vt DESIGN="$design"
  step layout "$design-clock" make check-clock DESIGN="$design"
  if [ "$design" = rir_top ]; then
    layout_eco
  fi
}

# The release's change of the top, built from the base after checking that the base is
# the signed-off layout
layout_eco() {
  local eco
  eco=$(make -s --no-print-directory print-release-eco DESIGN=rir_top)
  [ -n "$eco" ] || return 0
  step layout base-fingerprint make check-base
  step layout top-eco make eco DESIGN=rir_top ECO="$eco" THREADS="$LAYOUT_THREADS"
  if ! passed top-eco; then
    return
  fi
  step layout change-fingerprint make check-change CHANGE_NAME="$eco"
  step layout top-eco-floorplan make check DESIGN=rir_top ECO="$eco"
  step layout top-eco-equivalence make equivalence DESIGN=rir_top ECO="$eco"
  step layout top-eco-scan make check-scan DESIGN=rir_top ECO="$eco"
  step layout top-eco-signoff make eco-signoff DESIGN=rir_top ECO="$eco" THREADS="$LAYOUT_THREADS"
}

layout_lane() {
  layout_level rir_tile
  if passed rir_tile-flow; then
    layout_level rir_top
  else
    echo "FAIL rir_top-flow 0" > "$OUT/steps/rir_top-flow"
    echo "[layout] rir_top-flow not run: the tile's views were not built"
  fi
}

function_lane &
layout_lane &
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
