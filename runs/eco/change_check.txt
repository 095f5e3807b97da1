# make check-change on the final DEF of release-4 (the release run of release 1.2): passes
python3 scripts/layout_fingerprint.py --check eco/release-1.2.fingerprint.json build/rir_top/eco/saturated/rir_top.def
rir_top: pass (build/rir_top/eco/saturated/rir_top.def)

# make check-change on the layout of an earlier attempt of the change (clamp flags on other clock leaves): fails
python3 scripts/layout_fingerprint.py --check eco/release-1.2.fingerprint.json build/rir_top/eco/saturated/rir_top.def
rir_top: FAIL (build/rir_top/eco/saturated/rir_top.def)
  cells: differs (959259 items in the reference, 959259 here)
  nets: differs (36933 items in the reference, 36933 here)
    cells item differs: an item only in the reference (bucket 5)
    cells item differs: an item only in the reference (bucket 15)
    cells item differs: u_sum.clamp_flag[1]$_DFF_P_
    cells item differs: u_sum.clamp_flag[0]$_DFF_P_
    nets item differs: eco_saturated_r3_q
    nets item differs: net6526
    nets item differs: clknet_leaf_140_clk
    nets item differs: clknet_leaf_142_clk
    nets item differs: _01014_
    nets item differs: eco_saturated_n11
    nets item differs: net7510
    nets item differs: eco_saturated_r2_q
    nets: 2 more single items differ
make: *** [flow/common/layout_compare.mk:36: check-change] Error 1
