include = "signoff/rir_tile.limits.toml"
design = "designs/rir_tile.json"

[files]
synth = "build/rir_tile/synth/rir_tile.v"
def = "build/rir_tile/rir_tile.def"
gds = "build/rir_tile/rir_tile.gds"

[[mode]]
name = "func"
sdc = ["flow/rir_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rir_tile/shift.sdc"]

# Port budgets of the tile: each side of its edge gets 40% of the period in both
# modes. The top launches the inputs from its broadcast registers and captures the
# results in registers of its own, so the top's constraints hold the other 40%.
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four scan chains are stitched in the layout, after the first global placement"
