# Sign-off settings shared by the level and its ECOs. The modes stand in each
# configuration, since a change may patch the constraints.
include = ["signoff/rir_top.limits.toml", "signoff/rir_top.shared.toml"]

# The tile is timed by its views of record, written from its layout extracted as sign-off
# extracts it. The top was laid out on the views in build/rir_tile/views, from the router's
# own extraction, which the top's layout flow keeps reading.
[vars]
tile_views = "build/rir_tile/record/views"
tile_layout = "build/rir_tile/rir_tile.gds"
tile_report = "build/signoff/rir_tile/report.json"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports: 40% of the chain's period on each side of the pin, the pclk chain's
# functional budget being the larger
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2712]
output_ns = [0.0, 0.2712]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Functional ports in shift mode keep their budgets, the APB's at half the 5 ns period
[[timing.port]]
name = "poly_*"
modes = ["shift"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

