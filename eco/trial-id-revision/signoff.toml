include = "signoff/rir_top.common.toml"
name = "rir_top-eco-trial-id-revision"
design = "$build/eco/trial-id-revision/design.json"

[vars]
build = "build/rir_top"

[files]
synth = "$build/eco/trial-id-revision/synth/rir_top.v"
def = "$build/eco/trial-id-revision/rir_top.def"
gds = "$build/eco/trial-id-revision/rir_top.gds"

# Metal-only: spare cells rewired, base layers and fill as they were
[frozen]
start = "$build/eco/trial-id-revision/start.def"
keep = ["base_layers", "pins", "outline"]

# Modes, from the change's copy of the constraints
[[mode]]
name = "func"
sdc = ["$build/eco/trial-id-revision/src/flow/rir_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/eco/trial-id-revision/src/flow/rir_top/shift.sdc"]
