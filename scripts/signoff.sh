#!/usr/bin/env bash
# Every level rebuilt to GDS and signed off, then the project's own checks, run by `make signoff`
# The sign-off runs go one at a time, the tile first, because the top's levels check
# reads the tile's run. Each verdict is printed and the script fails if any level or
# check misses.
set -uo pipefail

THREADS=${THREADS:-8}
# SIGNOFF_FLAGS=--release for a release run
SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}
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

# Layout of every level
run tile-flow make final views picture DESIGN=rir_tile THREADS="$THREADS"
run top-flow make final views picture DESIGN=rir_top THREADS="$THREADS"

# The sign-off command, one level at a time
run tile-signoff signoff run signoff/rir_tile.toml $SIGNOFF_FLAGS -j "$THREADS" --out build/signoff/rir_tile
run top-signoff signoff run signoff/rir_top.toml $SIGNOFF_FLAGS -j "$THREADS" --out build/signoff/rir_top
grep -h '^SIGNOFF' "$OUT/tile-signoff.log" "$OUT/top-signoff.log"

# The project's own checks
for design in rir_tile rir_top; do
  run "$design-floorplan" make check DESIGN="$design"
  run "$design-scan" make check-scan DESIGN="$design"
  run "$design-reset" make check-reset DESIGN="$design"
  run "$design-vt" make check-vt DESIGN="$design"
  run "$design-equivalence" make equivalence DESIGN="$design"
  run "$design-clock" make check-clock DESIGN="$design"
done
run flat-timing make check-flat DESIGN=rir_top
run liberty make check-liberty
for design in rir_tile rir_top; do
  run "$design-vt-report" make check-vt-report DESIGN="$design"
done

for name in "${failed[@]}"; do
  echo "failed: $name"
done
[ ${#failed[@]} -eq 0 ]
