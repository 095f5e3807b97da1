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

# Drop-in: the tile keeps release 1.1's outline and pins (eco/release-1.1.fingerprint.json
# holds that layout; make check-dropin compares the pins and outline with it).
