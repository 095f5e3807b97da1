include = "signoff/rir_tile.common.toml"
name = "rir_tile-eco-trial-tile-gates"
design = "$build/eco/trial-tile-gates/design.json"

[vars]
build = "build/rir_tile"

[files]
synth = "$build/eco/trial-tile-gates/synth/rir_tile.v"
def = "$build/eco/trial-tile-gates/rir_tile.def"
gds = "$build/eco/trial-tile-gates/rir_tile.gds"

# All-layer: new cells in free sites, every start cell where it stood
[frozen]
start = "$build/eco/trial-tile-gates/start.def"
keep = ["placement", "pins", "outline"]

# Modes, from the change's copy of the constraints
[[mode]]
name = "func"
sdc = ["$build/eco/trial-tile-gates/src/flow/rir_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/eco/trial-tile-gates/src/flow/rir_tile/shift.sdc"]
