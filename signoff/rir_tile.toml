include = "signoff/rir_tile.common.toml"
design = "designs/rir_tile.json"

[files]
synth = "build/rir_tile/synth/rir_tile.v"
def = "build/rir_tile/rir_tile.def"
gds = "build/rir_tile/rir_tile.gds"
