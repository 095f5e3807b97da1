include = "signoff/rir_tile.common.toml"
design = "designs/rir_tile.json"

[files]
synth = "build/rir_tile/synth/rir_tile.v"
def = "build/rir_tile/rir_tile.def"
gds = "build/rir_tile/rir_tile.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/rir_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rir_tile/shift.sdc"]
