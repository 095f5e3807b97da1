# Sign-off settings of rir_top that do not follow the clock: feed points, macros, structure,
# crossings and scan. Included by each configuration of the level with its grade's locked
# limits (rir_top.common.toml at 1.475 GHz, rir_top_1600.toml).
# Supply feed points
# Written by flow/rir_top/floorplan.py (build/rir_top/flow/power_sources.toml): the chip's
# M8 grid feeds every M7 strap every 20 um along it, as the integration notes ask.
[power]
sources.VDD = [
  ["M7", 10.428, 11.250], ["M7", 10.428, 31.250], ["M7", 10.428, 51.250], ["M7", 10.428, 71.250], ["M7", 10.428, 91.250], ["M7", 10.428, 111.250], ["M7", 10.428, 131.250], ["M7", 10.428, 151.250], ["M7", 10.428, 171.250], ["M7", 10.428, 191.250],
  ["M7", 21.228, 11.250], ["M7", 21.228, 31.250], ["M7", 21.228, 51.250], ["M7", 21.228, 71.250], ["M7", 21.228, 91.250], ["M7", 21.228, 111.250], ["M7", 21.228, 131.250], ["M7", 21.228, 151.250], ["M7", 21.228, 171.250], ["M7", 21.228, 191.250],
  ["M7", 32.028, 11.250], ["M7", 32.028, 31.250], ["M7", 32.028, 51.250], ["M7", 32.028, 71.250], ["M7", 32.028, 91.250], ["M7", 32.028, 111.250], ["M7", 32.028, 131.250], ["M7", 32.028, 151.250], ["M7", 32.028, 171.250], ["M7", 32.028, 191.250],
  ["M7", 42.828, 11.250], ["M7", 42.828, 31.250], ["M7", 42.828, 51.250], ["M7", 42.828, 71.250], ["M7", 42.828, 91.250], ["M7", 42.828, 111.250], ["M7", 42.828, 131.250], ["M7", 42.828, 151.250], ["M7", 42.828, 171.250], ["M7", 42.828, 191.250],
  ["M7", 53.628, 11.250], ["M7", 53.628, 31.250], ["M7", 53.628, 51.250], ["M7", 53.628, 71.250], ["M7", 53.628, 91.250], ["M7", 53.628, 111.250], ["M7", 53.628, 131.250], ["M7", 53.628, 151.250], ["M7", 53.628, 171.250], ["M7", 53.628, 191.250],
  ["M7", 64.428, 11.250], ["M7", 64.428, 31.250], ["M7", 64.428, 51.250], ["M7", 64.428, 71.250], ["M7", 64.428, 91.250], ["M7", 64.428, 111.250], ["M7", 64.428, 131.250], ["M7", 64.428, 151.250], ["M7", 64.428, 171.250], ["M7", 64.428, 191.250],
  ["M7", 75.228, 11.250], ["M7", 75.228, 31.250], ["M7", 75.228, 51.250], ["M7", 75.228, 71.250], ["M7", 75.228, 91.250], ["M7", 75.228, 111.250], ["M7", 75.228, 131.250], ["M7", 75.228, 151.250], ["M7", 75.228, 171.250], ["M7", 75.228, 191.250],
  ["M7", 86.028, 11.250], ["M7", 86.028, 31.250], ["M7", 86.028, 51.250], ["M7", 86.028, 71.250], ["M7", 86.028, 91.250], ["M7", 86.028, 111.250], ["M7", 86.028, 131.250], ["M7", 86.028, 151.250], ["M7", 86.028, 171.250], ["M7", 86.028, 191.250],
  ["M7", 96.828, 11.250], ["M7", 96.828, 31.250], ["M7", 96.828, 51.250], ["M7", 96.828, 71.250], ["M7", 96.828, 91.250], ["M7", 96.828, 111.250], ["M7", 96.828, 131.250], ["M7", 96.828, 151.250], ["M7", 96.828, 171.250], ["M7", 96.828, 191.250],
  ["M7", 107.628, 11.250], ["M7", 107.628, 31.250], ["M7", 107.628, 51.250], ["M7", 107.628, 71.250], ["M7", 107.628, 91.250], ["M7", 107.628, 111.250], ["M7", 107.628, 131.250], ["M7", 107.628, 151.250], ["M7", 107.628, 171.250], ["M7", 107.628, 191.250],
  ["M7", 118.428, 11.250], ["M7", 118.428, 31.250], ["M7", 118.428, 51.250], ["M7", 118.428, 71.250], ["M7", 118.428, 91.250], ["M7", 118.428, 111.250], ["M7", 118.428, 131.250], ["M7", 118.428, 151.250], ["M7", 118.428, 171.250], ["M7", 118.428, 191.250],
  ["M7", 129.228, 11.250], ["M7", 129.228, 31.250], ["M7", 129.228, 51.250], ["M7", 129.228, 71.250], ["M7", 129.228, 91.250], ["M7", 129.228, 111.250], ["M7", 129.228, 131.250], ["M7", 129.228, 151.250], ["M7", 129.228, 171.250], ["M7", 129.228, 191.250],
  ["M7", 140.028, 11.250], ["M7", 140.028, 31.250], ["M7", 140.028, 51.250], ["M7", 140.028, 71.250], ["M7", 140.028, 91.250], ["M7", 140.028, 111.250], ["M7", 140.028, 131.250], ["M7", 140.028, 151.250], ["M7", 140.028, 171.250], ["M7", 140.028, 191.250],
  ["M7", 150.828, 11.250], ["M7", 150.828, 31.250], ["M7", 150.828, 51.250], ["M7", 150.828, 71.250], ["M7", 150.828, 91.250], ["M7", 150.828, 111.250], ["M7", 150.828, 131.250], ["M7", 150.828, 151.250], ["M7", 150.828, 171.250], ["M7", 150.828, 191.250],
  ["M7", 161.628, 11.250], ["M7", 161.628, 31.250], ["M7", 161.628, 51.250], ["M7", 161.628, 71.250], ["M7", 161.628, 91.250], ["M7", 161.628, 111.250], ["M7", 161.628, 131.250], ["M7", 161.628, 151.250], ["M7", 161.628, 171.250], ["M7", 161.628, 191.250],
  ["M7", 172.428, 11.250], ["M7", 172.428, 31.250], ["M7", 172.428, 51.250], ["M7", 172.428, 71.250], ["M7", 172.428, 91.250], ["M7", 172.428, 111.250], ["M7", 172.428, 131.250], ["M7", 172.428, 151.250], ["M7", 172.428, 171.250], ["M7", 172.428, 191.250],
  ["M7", 183.228, 11.250], ["M7", 183.228, 31.250], ["M7", 183.228, 51.250], ["M7", 183.228, 71.250], ["M7", 183.228, 91.250], ["M7", 183.228, 111.250], ["M7", 183.228, 131.250], ["M7", 183.228, 151.250], ["M7", 183.228, 171.250], ["M7", 183.228, 191.250],
  ["M7", 194.028, 11.250], ["M7", 194.028, 31.250], ["M7", 194.028, 51.250], ["M7", 194.028, 71.250], ["M7", 194.028, 91.250], ["M7", 194.028, 111.250], ["M7", 194.028, 131.250], ["M7", 194.028, 151.250], ["M7", 194.028, 171.250], ["M7", 194.028, 191.250],
  ["M7", 204.828, 11.250], ["M7", 204.828, 31.250], ["M7", 204.828, 51.250], ["M7", 204.828, 71.250], ["M7", 204.828, 91.250], ["M7", 204.828, 111.250], ["M7", 204.828, 131.250], ["M7", 204.828, 151.250], ["M7", 204.828, 171.250], ["M7", 204.828, 191.250],
  ["M7", 215.628, 11.250], ["M7", 215.628, 31.250], ["M7", 215.628, 51.250], ["M7", 215.628, 71.250], ["M7", 215.628, 91.250], ["M7", 215.628, 111.250], ["M7", 215.628, 131.250], ["M7", 215.628, 151.250], ["M7", 215.628, 171.250], ["M7", 215.628, 191.250],
  ["M7", 226.428, 11.250], ["M7", 226.428, 31.250], ["M7", 226.428, 51.250], ["M7", 226.428, 71.250], ["M7", 226.428, 91.250], ["M7", 226.428, 111.250], ["M7", 226.428, 131.250], ["M7", 226.428, 151.250], ["M7", 226.428, 171.250], ["M7", 226.428, 191.250],
  ["M7", 237.228, 11.250], ["M7", 237.228, 31.250], ["M7", 237.228, 51.250], ["M7", 237.228, 71.250], ["M7", 237.228, 91.250], ["M7", 237.228, 111.250], ["M7", 237.228, 131.250], ["M7", 237.228, 151.250], ["M7", 237.228, 171.250], ["M7", 237.228, 191.250],
  ["M7", 248.028, 11.250], ["M7", 248.028, 31.250], ["M7", 248.028, 51.250], ["M7", 248.028, 71.250], ["M7", 248.028, 91.250], ["M7", 248.028, 111.250], ["M7", 248.028, 131.250], ["M7", 248.028, 151.250], ["M7", 248.028, 171.250], ["M7", 248.028, 191.250],
  ["M7", 258.828, 11.250], ["M7", 258.828, 31.250], ["M7", 258.828, 51.250], ["M7", 258.828, 71.250], ["M7", 258.828, 91.250], ["M7", 258.828, 111.250], ["M7", 258.828, 131.250], ["M7", 258.828, 151.250], ["M7", 258.828, 171.250], ["M7", 258.828, 191.250],
  ["M7", 269.628, 11.250], ["M7", 269.628, 31.250], ["M7", 269.628, 51.250], ["M7", 269.628, 71.250], ["M7", 269.628, 91.250], ["M7", 269.628, 111.250], ["M7", 269.628, 131.250], ["M7", 269.628, 151.250], ["M7", 269.628, 171.250], ["M7", 269.628, 191.250],
  ["M7", 280.428, 11.250], ["M7", 280.428, 31.250], ["M7", 280.428, 51.250], ["M7", 280.428, 71.250], ["M7", 280.428, 91.250], ["M7", 280.428, 111.250], ["M7", 280.428, 131.250], ["M7", 280.428, 151.250], ["M7", 280.428, 171.250], ["M7", 280.428, 191.250],
  ["M7", 291.228, 11.250], ["M7", 291.228, 31.250], ["M7", 291.228, 51.250], ["M7", 291.228, 71.250], ["M7", 291.228, 91.250], ["M7", 291.228, 111.250], ["M7", 291.228, 131.250], ["M7", 291.228, 151.250], ["M7", 291.228, 171.250], ["M7", 291.228, 191.250],
  ["M7", 302.028, 11.250], ["M7", 302.028, 31.250], ["M7", 302.028, 51.250], ["M7", 302.028, 71.250], ["M7", 302.028, 91.250], ["M7", 302.028, 111.250], ["M7", 302.028, 131.250], ["M7", 302.028, 151.250], ["M7", 302.028, 171.250], ["M7", 302.028, 191.250],
  ["M7", 312.828, 11.250], ["M7", 312.828, 31.250], ["M7", 312.828, 51.250], ["M7", 312.828, 71.250], ["M7", 312.828, 91.250], ["M7", 312.828, 111.250], ["M7", 312.828, 131.250], ["M7", 312.828, 151.250], ["M7", 312.828, 171.250], ["M7", 312.828, 191.250],
  ["M7", 323.628, 11.250], ["M7", 323.628, 31.250], ["M7", 323.628, 51.250], ["M7", 323.628, 71.250], ["M7", 323.628, 91.250], ["M7", 323.628, 111.250], ["M7", 323.628, 131.250], ["M7", 323.628, 151.250], ["M7", 323.628, 171.250], ["M7", 323.628, 191.250],
  ["M7", 334.428, 11.250], ["M7", 334.428, 31.250], ["M7", 334.428, 51.250], ["M7", 334.428, 71.250], ["M7", 334.428, 91.250], ["M7", 334.428, 111.250], ["M7", 334.428, 131.250], ["M7", 334.428, 151.250], ["M7", 334.428, 171.250], ["M7", 334.428, 191.250],
  ["M7", 345.228, 11.250], ["M7", 345.228, 31.250], ["M7", 345.228, 51.250], ["M7", 345.228, 71.250], ["M7", 345.228, 91.250], ["M7", 345.228, 111.250], ["M7", 345.228, 131.250], ["M7", 345.228, 151.250], ["M7", 345.228, 171.250], ["M7", 345.228, 191.250],
  ["M7", 356.028, 11.250], ["M7", 356.028, 31.250], ["M7", 356.028, 51.250], ["M7", 356.028, 71.250], ["M7", 356.028, 91.250], ["M7", 356.028, 111.250], ["M7", 356.028, 131.250], ["M7", 356.028, 151.250], ["M7", 356.028, 171.250], ["M7", 356.028, 191.250],
  ["M7", 366.828, 11.250], ["M7", 366.828, 31.250], ["M7", 366.828, 51.250], ["M7", 366.828, 71.250], ["M7", 366.828, 91.250], ["M7", 366.828, 111.250], ["M7", 366.828, 131.250], ["M7", 366.828, 151.250], ["M7", 366.828, 171.250], ["M7", 366.828, 191.250],
  ["M7", 377.628, 11.250], ["M7", 377.628, 31.250], ["M7", 377.628, 51.250], ["M7", 377.628, 71.250], ["M7", 377.628, 91.250], ["M7", 377.628, 111.250], ["M7", 377.628, 131.250], ["M7", 377.628, 151.250], ["M7", 377.628, 171.250], ["M7", 377.628, 191.250],
  ["M7", 388.428, 11.250], ["M7", 388.428, 31.250], ["M7", 388.428, 51.250], ["M7", 388.428, 71.250], ["M7", 388.428, 91.250], ["M7", 388.428, 111.250], ["M7", 388.428, 131.250], ["M7", 388.428, 151.250], ["M7", 388.428, 171.250], ["M7", 388.428, 191.250],
  ["M7", 399.228, 11.250], ["M7", 399.228, 31.250], ["M7", 399.228, 51.250], ["M7", 399.228, 71.250], ["M7", 399.228, 91.250], ["M7", 399.228, 111.250], ["M7", 399.228, 131.250], ["M7", 399.228, 151.250], ["M7", 399.228, 171.250], ["M7", 399.228, 191.250],
]
sources.VSS = [
  ["M7", 4.836, 11.250], ["M7", 4.836, 31.250], ["M7", 4.836, 51.250], ["M7", 4.836, 71.250], ["M7", 4.836, 91.250], ["M7", 4.836, 111.250], ["M7", 4.836, 131.250], ["M7", 4.836, 151.250], ["M7", 4.836, 171.250], ["M7", 4.836, 191.250],
  ["M7", 15.636, 11.250], ["M7", 15.636, 31.250], ["M7", 15.636, 51.250], ["M7", 15.636, 71.250], ["M7", 15.636, 91.250], ["M7", 15.636, 111.250], ["M7", 15.636, 131.250], ["M7", 15.636, 151.250], ["M7", 15.636, 171.250], ["M7", 15.636, 191.250],
  ["M7", 26.436, 11.250], ["M7", 26.436, 31.250], ["M7", 26.436, 51.250], ["M7", 26.436, 71.250], ["M7", 26.436, 91.250], ["M7", 26.436, 111.250], ["M7", 26.436, 131.250], ["M7", 26.436, 151.250], ["M7", 26.436, 171.250], ["M7", 26.436, 191.250],
  ["M7", 37.236, 11.250], ["M7", 37.236, 31.250], ["M7", 37.236, 51.250], ["M7", 37.236, 71.250], ["M7", 37.236, 91.250], ["M7", 37.236, 111.250], ["M7", 37.236, 131.250], ["M7", 37.236, 151.250], ["M7", 37.236, 171.250], ["M7", 37.236, 191.250],
  ["M7", 48.036, 11.250], ["M7", 48.036, 31.250], ["M7", 48.036, 51.250], ["M7", 48.036, 71.250], ["M7", 48.036, 91.250], ["M7", 48.036, 111.250], ["M7", 48.036, 131.250], ["M7", 48.036, 151.250], ["M7", 48.036, 171.250], ["M7", 48.036, 191.250],
  ["M7", 58.836, 11.250], ["M7", 58.836, 31.250], ["M7", 58.836, 51.250], ["M7", 58.836, 71.250], ["M7", 58.836, 91.250], ["M7", 58.836, 111.250], ["M7", 58.836, 131.250], ["M7", 58.836, 151.250], ["M7", 58.836, 171.250], ["M7", 58.836, 191.250],
  ["M7", 69.636, 11.250], ["M7", 69.636, 31.250], ["M7", 69.636, 51.250], ["M7", 69.636, 71.250], ["M7", 69.636, 91.250], ["M7", 69.636, 111.250], ["M7", 69.636, 131.250], ["M7", 69.636, 151.250], ["M7", 69.636, 171.250], ["M7", 69.636, 191.250],
  ["M7", 80.436, 11.250], ["M7", 80.436, 31.250], ["M7", 80.436, 51.250], ["M7", 80.436, 71.250], ["M7", 80.436, 91.250], ["M7", 80.436, 111.250], ["M7", 80.436, 131.250], ["M7", 80.436, 151.250], ["M7", 80.436, 171.250], ["M7", 80.436, 191.250],
  ["M7", 91.236, 11.250], ["M7", 91.236, 31.250], ["M7", 91.236, 51.250], ["M7", 91.236, 71.250], ["M7", 91.236, 91.250], ["M7", 91.236, 111.250], ["M7", 91.236, 131.250], ["M7", 91.236, 151.250], ["M7", 91.236, 171.250], ["M7", 91.236, 191.250],
  ["M7", 102.036, 11.250], ["M7", 102.036, 31.250], ["M7", 102.036, 51.250], ["M7", 102.036, 71.250], ["M7", 102.036, 91.250], ["M7", 102.036, 111.250], ["M7", 102.036, 131.250], ["M7", 102.036, 151.250], ["M7", 102.036, 171.250], ["M7", 102.036, 191.250],
  ["M7", 112.836, 11.250], ["M7", 112.836, 31.250], ["M7", 112.836, 51.250], ["M7", 112.836, 71.250], ["M7", 112.836, 91.250], ["M7", 112.836, 111.250], ["M7", 112.836, 131.250], ["M7", 112.836, 151.250], ["M7", 112.836, 171.250], ["M7", 112.836, 191.250],
  ["M7", 123.636, 11.250], ["M7", 123.636, 31.250], ["M7", 123.636, 51.250], ["M7", 123.636, 71.250], ["M7", 123.636, 91.250], ["M7", 123.636, 111.250], ["M7", 123.636, 131.250], ["M7", 123.636, 151.250], ["M7", 123.636, 171.250], ["M7", 123.636, 191.250],
  ["M7", 134.436, 11.250], ["M7", 134.436, 31.250], ["M7", 134.436, 51.250], ["M7", 134.436, 71.250], ["M7", 134.436, 91.250], ["M7", 134.436, 111.250], ["M7", 134.436, 131.250], ["M7", 134.436, 151.250], ["M7", 134.436, 171.250], ["M7", 134.436, 191.250],
  ["M7", 145.236, 11.250], ["M7", 145.236, 31.250], ["M7", 145.236, 51.250], ["M7", 145.236, 71.250], ["M7", 145.236, 91.250], ["M7", 145.236, 111.250], ["M7", 145.236, 131.250], ["M7", 145.236, 151.250], ["M7", 145.236, 171.250], ["M7", 145.236, 191.250],
  ["M7", 156.036, 11.250], ["M7", 156.036, 31.250], ["M7", 156.036, 51.250], ["M7", 156.036, 71.250], ["M7", 156.036, 91.250], ["M7", 156.036, 111.250], ["M7", 156.036, 131.250], ["M7", 156.036, 151.250], ["M7", 156.036, 171.250], ["M7", 156.036, 191.250],
  ["M7", 166.836, 11.250], ["M7", 166.836, 31.250], ["M7", 166.836, 51.250], ["M7", 166.836, 71.250], ["M7", 166.836, 91.250], ["M7", 166.836, 111.250], ["M7", 166.836, 131.250], ["M7", 166.836, 151.250], ["M7", 166.836, 171.250], ["M7", 166.836, 191.250],
  ["M7", 177.636, 11.250], ["M7", 177.636, 31.250], ["M7", 177.636, 51.250], ["M7", 177.636, 71.250], ["M7", 177.636, 91.250], ["M7", 177.636, 111.250], ["M7", 177.636, 131.250], ["M7", 177.636, 151.250], ["M7", 177.636, 171.250], ["M7", 177.636, 191.250],
  ["M7", 188.436, 11.250], ["M7", 188.436, 31.250], ["M7", 188.436, 51.250], ["M7", 188.436, 71.250], ["M7", 188.436, 91.250], ["M7", 188.436, 111.250], ["M7", 188.436, 131.250], ["M7", 188.436, 151.250], ["M7", 188.436, 171.250], ["M7", 188.436, 191.250],
  ["M7", 199.236, 11.250], ["M7", 199.236, 31.250], ["M7", 199.236, 51.250], ["M7", 199.236, 71.250], ["M7", 199.236, 91.250], ["M7", 199.236, 111.250], ["M7", 199.236, 131.250], ["M7", 199.236, 151.250], ["M7", 199.236, 171.250], ["M7", 199.236, 191.250],
  ["M7", 210.036, 11.250], ["M7", 210.036, 31.250], ["M7", 210.036, 51.250], ["M7", 210.036, 71.250], ["M7", 210.036, 91.250], ["M7", 210.036, 111.250], ["M7", 210.036, 131.250], ["M7", 210.036, 151.250], ["M7", 210.036, 171.250], ["M7", 210.036, 191.250],
  ["M7", 220.836, 11.250], ["M7", 220.836, 31.250], ["M7", 220.836, 51.250], ["M7", 220.836, 71.250], ["M7", 220.836, 91.250], ["M7", 220.836, 111.250], ["M7", 220.836, 131.250], ["M7", 220.836, 151.250], ["M7", 220.836, 171.250], ["M7", 220.836, 191.250],
  ["M7", 231.636, 11.250], ["M7", 231.636, 31.250], ["M7", 231.636, 51.250], ["M7", 231.636, 71.250], ["M7", 231.636, 91.250], ["M7", 231.636, 111.250], ["M7", 231.636, 131.250], ["M7", 231.636, 151.250], ["M7", 231.636, 171.250], ["M7", 231.636, 191.250],
  ["M7", 242.436, 11.250], ["M7", 242.436, 31.250], ["M7", 242.436, 51.250], ["M7", 242.436, 71.250], ["M7", 242.436, 91.250], ["M7", 242.436, 111.250], ["M7", 242.436, 131.250], ["M7", 242.436, 151.250], ["M7", 242.436, 171.250], ["M7", 242.436, 191.250],
  ["M7", 253.236, 11.250], ["M7", 253.236, 31.250], ["M7", 253.236, 51.250], ["M7", 253.236, 71.250], ["M7", 253.236, 91.250], ["M7", 253.236, 111.250], ["M7", 253.236, 131.250], ["M7", 253.236, 151.250], ["M7", 253.236, 171.250], ["M7", 253.236, 191.250],
  ["M7", 264.036, 11.250], ["M7", 264.036, 31.250], ["M7", 264.036, 51.250], ["M7", 264.036, 71.250], ["M7", 264.036, 91.250], ["M7", 264.036, 111.250], ["M7", 264.036, 131.250], ["M7", 264.036, 151.250], ["M7", 264.036, 171.250], ["M7", 264.036, 191.250],
  ["M7", 274.836, 11.250], ["M7", 274.836, 31.250], ["M7", 274.836, 51.250], ["M7", 274.836, 71.250], ["M7", 274.836, 91.250], ["M7", 274.836, 111.250], ["M7", 274.836, 131.250], ["M7", 274.836, 151.250], ["M7", 274.836, 171.250], ["M7", 274.836, 191.250],
  ["M7", 285.636, 11.250], ["M7", 285.636, 31.250], ["M7", 285.636, 51.250], ["M7", 285.636, 71.250], ["M7", 285.636, 91.250], ["M7", 285.636, 111.250], ["M7", 285.636, 131.250], ["M7", 285.636, 151.250], ["M7", 285.636, 171.250], ["M7", 285.636, 191.250],
  ["M7", 296.436, 11.250], ["M7", 296.436, 31.250], ["M7", 296.436, 51.250], ["M7", 296.436, 71.250], ["M7", 296.436, 91.250], ["M7", 296.436, 111.250], ["M7", 296.436, 131.250], ["M7", 296.436, 151.250], ["M7", 296.436, 171.250], ["M7", 296.436, 191.250],
  ["M7", 307.236, 11.250], ["M7", 307.236, 31.250], ["M7", 307.236, 51.250], ["M7", 307.236, 71.250], ["M7", 307.236, 91.250], ["M7", 307.236, 111.250], ["M7", 307.236, 131.250], ["M7", 307.236, 151.250], ["M7", 307.236, 171.250], ["M7", 307.236, 191.250],
  ["M7", 318.036, 11.250], ["M7", 318.036, 31.250], ["M7", 318.036, 51.250], ["M7", 318.036, 71.250], ["M7", 318.036, 91.250], ["M7", 318.036, 111.250], ["M7", 318.036, 131.250], ["M7", 318.036, 151.250], ["M7", 318.036, 171.250], ["M7", 318.036, 191.250],
  ["M7", 328.836, 11.250], ["M7", 328.836, 31.250], ["M7", 328.836, 51.250], ["M7", 328.836, 71.250], ["M7", 328.836, 91.250], ["M7", 328.836, 111.250], ["M7", 328.836, 131.250], ["M7", 328.836, 151.250], ["M7", 328.836, 171.250], ["M7", 328.836, 191.250],
  ["M7", 339.636, 11.250], ["M7", 339.636, 31.250], ["M7", 339.636, 51.250], ["M7", 339.636, 71.250], ["M7", 339.636, 91.250], ["M7", 339.636, 111.250], ["M7", 339.636, 131.250], ["M7", 339.636, 151.250], ["M7", 339.636, 171.250], ["M7", 339.636, 191.250],
  ["M7", 350.436, 11.250], ["M7", 350.436, 31.250], ["M7", 350.436, 51.250], ["M7", 350.436, 71.250], ["M7", 350.436, 91.250], ["M7", 350.436, 111.250], ["M7", 350.436, 131.250], ["M7", 350.436, 151.250], ["M7", 350.436, 171.250], ["M7", 350.436, 191.250],
  ["M7", 361.236, 11.250], ["M7", 361.236, 31.250], ["M7", 361.236, 51.250], ["M7", 361.236, 71.250], ["M7", 361.236, 91.250], ["M7", 361.236, 111.250], ["M7", 361.236, 131.250], ["M7", 361.236, 151.250], ["M7", 361.236, 171.250], ["M7", 361.236, 191.250],
  ["M7", 372.036, 11.250], ["M7", 372.036, 31.250], ["M7", 372.036, 51.250], ["M7", 372.036, 71.250], ["M7", 372.036, 91.250], ["M7", 372.036, 111.250], ["M7", 372.036, 131.250], ["M7", 372.036, 151.250], ["M7", 372.036, 171.250], ["M7", 372.036, 191.250],
  ["M7", 382.836, 11.250], ["M7", 382.836, 31.250], ["M7", 382.836, 51.250], ["M7", 382.836, 71.250], ["M7", 382.836, 91.250], ["M7", 382.836, 111.250], ["M7", 382.836, 131.250], ["M7", 382.836, 151.250], ["M7", 382.836, 171.250], ["M7", 382.836, 191.250],
  ["M7", 393.636, 11.250], ["M7", 393.636, 31.250], ["M7", 393.636, 51.250], ["M7", 393.636, 71.250], ["M7", 393.636, 91.250], ["M7", 393.636, 111.250], ["M7", 393.636, 131.250], ["M7", 393.636, 151.250], ["M7", 393.636, 171.250], ["M7", 393.636, 191.250],
  ["M7", 404.436, 11.250], ["M7", 404.436, 31.250], ["M7", 404.436, 51.250], ["M7", 404.436, 71.250], ["M7", 404.436, 91.250], ["M7", 404.436, 111.250], ["M7", 404.436, 131.250], ["M7", 404.436, 151.250], ["M7", 404.436, 171.250], ["M7", 404.436, 191.250],
]

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "rir_tile"
lef = "$tile_views/rir_tile.lef"
gds = "$tile_layout"
report = "$tile_report"
lib = { slow = "$tile_views/rir_tile_ss.lib", typical = "$tile_views/rir_tile_tt.lib", fast = "$tile_views/rir_tile_ff.lib" }

# Structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the interface specification ignores paddr[1:0], since every register is 32 bits wide"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync.stage1*"]
reason = "rst_n is asynchronous to clk and enters only its reset synchronizer, whose output is registered before it resets the core"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_control.u_apb.u_presetn_sync.stage1*"]
reason = "presetn is asynchronous to pclk and enters only its reset synchronizer, whose output is registered before it resets the APB slave"

# pclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb.write_request*"]
to = ["u_control.u_handshake.u_request_sync.stage1*"]
reason = "level request of the four-phase kernel write and CLEAR channel"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb.load_request*"]
to = ["u_control.u_load.u_load_request_sync.stage1*"]
reason = "level request of the four-phase LOAD channel"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb.write_clear*", "u_control.u_apb.write_address*", "u_control.u_apb.low_half*", "u_control.u_apb.high_half*"]
to = ["u_control.u_handshake.write_address*", "u_control.u_handshake.write_data*", "u_control.u_handshake.write_pending*", "u_control.u_handshake.clear_pulse*"]
reason = "kind, address and data are held in pclk registers while the request is up and captured in clk only once the synchronized request is seen"

# clk to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_handshake.acknowledge*"]
to = ["u_control.u_apb.u_acknowledge_sync.stage1*"]
reason = "level acknowledge of the kernel write and CLEAR channel"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_load.load_done*"]
to = ["u_control.u_apb.u_load_done_sync.stage1*"]
reason = "level done of the four-phase LOAD channel"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_load.load_active*"]
to = ["u_control.u_apb.u_load_active_sync.stage1*"]
reason = "load engine activity, a level whose synchronizer resets to busy"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_status.pool_overflow*", "u_control.u_status.bad_word*", "u_control.u_status.core_ready*"]
to = ["u_control.u_apb.u_status_sync.stage1*"]
reason = "sticky status levels POOL_OVERFLOW and BAD_WORD, and CORE_READY"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_status.overflow_tile*"]
to = ["u_control.u_apb.overflow_tile_held*"]
reason = "the tile number is held in clk once latched and captured in pclk only while the synchronized POOL_OVERFLOW is high"

# Scan
[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the nine scan chains, with the tiles' chains in chains 0 to 7, are stitched in the layout after the first global placement; the tiles' scan inputs, tied low in the RTL, are then driven by the chains and are read only while scan_en is high"
