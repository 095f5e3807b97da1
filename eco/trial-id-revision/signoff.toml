include = "signoff/rir_top.common.toml"
name = "rir_top-eco-trial-id-revision"
design = "eco/trial-id-revision/design.json"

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
