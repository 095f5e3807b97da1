# make check-base (scripts/layout_fingerprint.py --check eco/release-1.1.fingerprint.json), excerpts

## release 1.1 rebuilt at 4 threads (run release-3's DEFs are identical): pass
rir_tile: pass (build/rir_tile/rir_tile.def)
rir_top: pass (base4/rir_top/rir_top.def)

## release 1.0 (commit 37859ba) rebuilt at 4 threads, run base-1.0-rebuild: exit 1
rir_tile: FAIL (build/rir_tile/rir_tile.def)
  cells: differs (35747 items in the reference, 35264 here)
  nets: differs (23838 items in the reference, 23172 here)
    cells: 256 buckets hold several differing items
    nets: 256 buckets hold several differing items
rir_top: FAIL (build/rir_top/rir_top.def)
  cells: differs (959259 items in the reference, 960928 here)
  nets: differs (36898 items in the reference, 37665 here)
    cells: 256 buckets hold several differing items
    nets: 256 buckets hold several differing items
