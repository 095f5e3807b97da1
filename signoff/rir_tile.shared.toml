# Sign-off settings of rir_tile that do not follow the clock: ports by share of the period,
# structure, scan and supply feed points. Included by each configuration of the level with
# its grade's locked limits (rir_tile.common.toml at 1.475 GHz, rir_tile_1600.toml).

# Port budgets of the tile: each side of its edge gets 40% of the period in both
# modes. The top launches the inputs from its broadcast registers and captures the
# results in registers of its own, so the top's constraints hold the other 40%.
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Coefficient words carry three 20-bit slots in bits 59:0, and the specification
# leaves bits 63:60 unused, so the edge registers never read them.
[[allow]]
what = "unread_input"
names = ["coef_data[60]", "coef_data[61]", "coef_data[62]", "coef_data[63]"]
reason = "bits 63:60 of a coefficient word are ignored by the specification"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four scan chains are stitched in the layout, after the first global placement"

# Supply feed points where the top's M7 straps land on the tile's M6 straps. The
# workload run sends one segment a cycle, the tile's busiest operation.
# Feed points written by flow/rir_tile/power_sources.py, M7 positions from flow/rir_top/tile_landings.json
[power]
mode = "func"
workload = "+test=workload"
sources.VDD = [
  ["M6", 6.972, 1.977], ["M6", 17.772, 1.977], ["M6", 28.572, 1.977], ["M6", 39.372, 1.977],
  ["M6", 50.172, 1.977], ["M6", 60.972, 1.977], ["M6", 6.972, 7.377], ["M6", 17.772, 7.377],
  ["M6", 28.572, 7.377], ["M6", 39.372, 7.377], ["M6", 50.172, 7.377], ["M6", 60.972, 7.377],
  ["M6", 6.972, 12.777], ["M6", 17.772, 12.777], ["M6", 28.572, 12.777], ["M6", 39.372, 12.777],
  ["M6", 50.172, 12.777], ["M6", 60.972, 12.777], ["M6", 6.972, 18.177], ["M6", 17.772, 18.177],
  ["M6", 28.572, 18.177], ["M6", 39.372, 18.177], ["M6", 50.172, 18.177], ["M6", 60.972, 18.177],
  ["M6", 6.972, 23.577], ["M6", 17.772, 23.577], ["M6", 28.572, 23.577], ["M6", 39.372, 23.577],
  ["M6", 50.172, 23.577], ["M6", 60.972, 23.577], ["M6", 6.972, 28.977], ["M6", 17.772, 28.977],
  ["M6", 28.572, 28.977], ["M6", 39.372, 28.977], ["M6", 50.172, 28.977], ["M6", 60.972, 28.977],
  ["M6", 6.972, 34.377], ["M6", 17.772, 34.377], ["M6", 28.572, 34.377], ["M6", 39.372, 34.377],
  ["M6", 50.172, 34.377], ["M6", 60.972, 34.377], ["M6", 6.972, 39.777], ["M6", 17.772, 39.777],
  ["M6", 28.572, 39.777], ["M6", 39.372, 39.777], ["M6", 50.172, 39.777], ["M6", 60.972, 39.777],
  ["M6", 6.972, 45.177], ["M6", 17.772, 45.177], ["M6", 28.572, 45.177], ["M6", 39.372, 45.177],
  ["M6", 50.172, 45.177], ["M6", 60.972, 45.177], ["M6", 6.972, 50.577], ["M6", 17.772, 50.577],
  ["M6", 28.572, 50.577], ["M6", 39.372, 50.577], ["M6", 50.172, 50.577], ["M6", 60.972, 50.577],
  ["M6", 6.972, 55.977], ["M6", 17.772, 55.977], ["M6", 28.572, 55.977], ["M6", 39.372, 55.977],
  ["M6", 50.172, 55.977], ["M6", 60.972, 55.977], ["M6", 6.972, 61.377], ["M6", 17.772, 61.377],
  ["M6", 28.572, 61.377], ["M6", 39.372, 61.377], ["M6", 50.172, 61.377], ["M6", 60.972, 61.377],
  ["M6", 6.972, 66.777], ["M6", 17.772, 66.777], ["M6", 28.572, 66.777], ["M6", 39.372, 66.777],
  ["M6", 50.172, 66.777], ["M6", 60.972, 66.777],
]
sources.VSS = [
  ["M6", 1.380, 1.593], ["M6", 12.180, 1.593], ["M6", 22.980, 1.593], ["M6", 33.780, 1.593],
  ["M6", 44.580, 1.593], ["M6", 55.380, 1.593], ["M6", 66.180, 1.593], ["M6", 1.380, 6.993],
  ["M6", 12.180, 6.993], ["M6", 22.980, 6.993], ["M6", 33.780, 6.993], ["M6", 44.580, 6.993],
  ["M6", 55.380, 6.993], ["M6", 66.180, 6.993], ["M6", 1.380, 12.393], ["M6", 12.180, 12.393],
  ["M6", 22.980, 12.393], ["M6", 33.780, 12.393], ["M6", 44.580, 12.393], ["M6", 55.380, 12.393],
  ["M6", 66.180, 12.393], ["M6", 1.380, 17.793], ["M6", 12.180, 17.793], ["M6", 22.980, 17.793],
  ["M6", 33.780, 17.793], ["M6", 44.580, 17.793], ["M6", 55.380, 17.793], ["M6", 66.180, 17.793],
  ["M6", 1.380, 23.193], ["M6", 12.180, 23.193], ["M6", 22.980, 23.193], ["M6", 33.780, 23.193],
  ["M6", 44.580, 23.193], ["M6", 55.380, 23.193], ["M6", 66.180, 23.193], ["M6", 1.380, 28.593],
  ["M6", 12.180, 28.593], ["M6", 22.980, 28.593], ["M6", 33.780, 28.593], ["M6", 44.580, 28.593],
  ["M6", 55.380, 28.593], ["M6", 66.180, 28.593], ["M6", 1.380, 33.993], ["M6", 12.180, 33.993],
  ["M6", 22.980, 33.993], ["M6", 33.780, 33.993], ["M6", 44.580, 33.993], ["M6", 55.380, 33.993],
  ["M6", 66.180, 33.993], ["M6", 1.380, 39.393], ["M6", 12.180, 39.393], ["M6", 22.980, 39.393],
  ["M6", 33.780, 39.393], ["M6", 44.580, 39.393], ["M6", 55.380, 39.393], ["M6", 66.180, 39.393],
  ["M6", 1.380, 44.793], ["M6", 12.180, 44.793], ["M6", 22.980, 44.793], ["M6", 33.780, 44.793],
  ["M6", 44.580, 44.793], ["M6", 55.380, 44.793], ["M6", 66.180, 44.793], ["M6", 1.380, 50.193],
  ["M6", 12.180, 50.193], ["M6", 22.980, 50.193], ["M6", 33.780, 50.193], ["M6", 44.580, 50.193],
  ["M6", 55.380, 50.193], ["M6", 66.180, 50.193], ["M6", 1.380, 55.593], ["M6", 12.180, 55.593],
  ["M6", 22.980, 55.593], ["M6", 33.780, 55.593], ["M6", 44.580, 55.593], ["M6", 55.380, 55.593],
  ["M6", 66.180, 55.593], ["M6", 1.380, 60.993], ["M6", 12.180, 60.993], ["M6", 22.980, 60.993],
  ["M6", 33.780, 60.993], ["M6", 44.580, 60.993], ["M6", 55.380, 60.993], ["M6", 66.180, 60.993],
  ["M6", 1.380, 66.393], ["M6", 12.180, 66.393], ["M6", 22.980, 66.393], ["M6", 33.780, 66.393],
  ["M6", 44.580, 66.393], ["M6", 55.380, 66.393], ["M6", 66.180, 66.393],
]
