#!/usr/bin/env bash
# Hand-off of the builds with one file taken away, which must fail without a manifest
#
#   bash tests/cases/handoff_missing_file.sh SCRATCH [FILE [MAKE ARGUMENTS]]
#
# SCRATCH receives a tree of links to the level builds under $LEVEL_BUILDS (build by
# default) without FILE (rir_tile/rir_tile.spef unless named), and the hand-off folder.
# The builds themselves are only read.
set -uo pipefail

scratch=$1
missing=${2:-rir_tile/rir_tile.spef}
shift $(($# < 2 ? $# : 2))
root=$scratch/build

rm -rf "$root" "$scratch/handoff"
mkdir -p "$root"
for level in rir_tile rir_top; do
  cp -rs "$(realpath "${LEVEL_BUILDS:-build}/$level")" "$root/$level"
done
rm "$root/$missing"

if ${MAKE:-make} --no-print-directory handoff RUN=missing-file HANDOFF_BUILD="$root" \
    HANDOFF_OUT="$scratch/handoff" "$@"; then
  echo "handoff_missing_file: the hand-off passed without $missing"
  exit 1
fi
if [ -e "$scratch/handoff/MANIFEST" ]; then
  echo "handoff_missing_file: a manifest was written without $missing"
  exit 1
fi
echo "handoff_missing_file: the hand-off failed without $missing, as it must"
