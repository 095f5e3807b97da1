#!/usr/bin/env bash
# Hand-off timing against sign-off on hand-written results, grouped without a session
#
#   bash tests/cases/handoff_timing/run.sh SCRATCH
#
# Every case is base/ with the case's own files laid over it. The hand-off results name
# their input files under @HANDOFF@, which becomes this folder's hand-off stand-in.
set -uo pipefail

cases=$(cd "$(dirname "$0")" && pwd)
script=$cases/../../../scripts/handoff_timing.py
scratch=$1
mkdir -p "$scratch"
status=0

# expect NAME STATUS: lays the case over base/ and checks the script's exit status
expect() {
  local name=$1 wanted=$2
  local folder=$scratch/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r "$cases/base/." "$folder/"
  if [ "$name" != base ]; then
    cp -r "$cases/$name/." "$folder/"
  fi
  find "$folder/results" -name '*.tsv' -exec sed -i "s|@HANDOFF@|$cases/handoff|g" {} +

  python3 "$script" --compare-only --handoff "$cases/handoff" --levels rir_top --modes func \
    --signoff "rir_top=$folder/signoff" --out "$folder/results" > "$folder.log" 2>&1
  local got=$?
  if [ $got -eq "$wanted" ]; then
    echo "handoff_timing $name: exit $got, as it must: $(tail -n 1 "$folder.log" | cut -c1-120)"
  else
    echo "handoff_timing $name: exit $got, expected $wanted, see $folder.log"
    status=1
  fi
}

expect base 0
expect slack_06 1
expect missing_group 1
expect unparsed_line 2
expect no_end 2
expect one_side 2
exit $status
