#!/usr/bin/env bash
# check-liberty on two bad inputs, each of which must end in FAIL and not in CANNOT RUN
#
#   bash tests/cases/liberty_bad_inputs.sh SCRATCH [MAKE ARGUMENTS]
#
# tt_as_ss gives the tile's typical view in place of its slow one. low_figure lists the
# one known miss below its measured difference (tests/cases/liberty_misses_low.json).
# Each case writes its output folder and log under SCRATCH. The builds are only read.
set -uo pipefail

scratch=$1
shift
mkdir -p "$scratch"
status=0

expect_fail() {
  local name=$1
  shift
  rm -rf "${scratch:?}/$name"
  ${MAKE:-make} --no-print-directory check-liberty LIBERTY_OUT="$scratch/$name" "$@" > "$scratch/$name.log" 2>&1
  local verdict
  verdict=$(tail -n 1 "$scratch/$name/summary.txt" 2>/dev/null)
  if [[ $verdict == FAIL:* ]]; then
    echo "liberty_bad_inputs: $name failed, as it must: $verdict"
  else
    echo "liberty_bad_inputs: $name did not fail on its misses, see $scratch/$name.log"
    status=1
  fi
}

# The view path is expanded by make, so it follows HANDOFF_BUILD and the views of record.
expect_fail tt_as_ss 'LIBERTY_SLOW_VIEW=$(HANDOFF_BLOCK_VIEWS)/$(HANDOFF_BLOCK)_tt.lib' "$@"
expect_fail low_figure LIBERTY_MISSES=tests/cases/liberty_misses_low.json "$@"
exit $status
