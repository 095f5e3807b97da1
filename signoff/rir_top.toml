include = "signoff/rir_top.common.toml"
design = "design.json"

[files]
synth = "build/rir_top/synth/rir_top.v"
def = "build/rir_top/rir_top.def"
gds = "build/rir_top/rir_top.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/rir_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rir_top/shift.sdc"]
