# rir_tile in the 1.6 GHz grade (specification, The 1.6 GHz grade): release 1.1's tile RTL
# at 625 ps, built from the grade's copy of the project (make grade GRADE=1600 DESIGN=rir_tile)
include = ["signoff/rir_tile_1600.limits.toml", "signoff/rir_tile.shared.toml"]
design = "build/grade-1600/designs/rir_tile.json"

[files]
synth = "build/rir_tile_1600/synth/rir_tile.v"
def = "build/rir_tile_1600/rir_tile.def"
gds = "build/rir_tile_1600/rir_tile.gds"

# Modes, from the grade's copy of the constraints
[[mode]]
name = "func"
sdc = ["build/grade-1600/src/flow/rir_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/grade-1600/src/flow/rir_tile/shift.sdc"]


# Drop-in: the same outline and pins as release 1.1's tile, which the release run builds
# first and holds to its fingerprint (make check-base); make check-dropin adds the macro
# places and the reserved bands.
[frozen]
start = "build/rir_tile/rir_tile.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade drops into release 1.1's slot"
