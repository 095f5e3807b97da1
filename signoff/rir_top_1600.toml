# rir_top in the 1.6 GHz grade (specification, The 1.6 GHz grade): revision 0x02 (release
# 1.5's function) at 625 ps on the grade's tile, built from the grade's copy of the project
# (make grade GRADE=1600 DESIGN=rir_top)
include = ["signoff/rir_top_1600.limits.toml", "signoff/rir_top.shared.toml"]
design = "build/grade-1600/designs/rir_top.json"

[vars]
tile_views = "build/rir_tile_1600/views"
tile_layout = "build/rir_tile_1600/rir_tile.gds"
tile_report = "build/signoff/rir_tile_1600/report.json"

[files]
synth = "build/rir_top_1600/synth/rir_top.v"
def = "build/rir_top_1600/rir_top.def"
gds = "build/rir_top_1600/rir_top.gds"

# Modes, from the grade's copy of the constraints
[[mode]]
name = "func"
sdc = ["build/grade-1600/src/flow/rir_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/grade-1600/src/flow/rir_top/shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports: 40% of the chain's period on each side of the pin, the pclk chain's
# functional budget being the larger (0.4 x 625 ps)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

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

# clk to pclk (revision 0x02)
[[crossing]]
scheme = "synchroniser"
from = ["u_sum.saturated*"]
to = ["u_control.u_apb.u_saturated_sync.stage1*"]
reason = "sticky status level SATURATED"

# pclk to clk (release 1.5)
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb.presetn_register*"]
to = ["u_control.u_load.u_slave_reset_n_sync.stage1*"]
reason = "the APB slave's reset level, which the load engine reads while the core is in reset"

# pclk to clk: in a core reset the LOAD request's synchronizer gives the load record at its
# second stage in place of the request. The record is a clk register, still while the core is
# in reset, and the first stage is held at 0 then, so no sampled value passes the gate.
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb.load_request*"]
to = ["u_control.u_load.u_load_request_sync.stage1*"]
gated_by = ["u_control.u_load.load_active*"]
reason = "level request of the four-phase LOAD channel, and the load record in a core reset (release 1.5)"

# Drop-in: the same outline and pins as release 1.1's top, which the release run builds
# first and holds to its fingerprint (make check-base); make check-dropin adds the macro
# places and the reserved bands.
[frozen]
start = "build/rir_top/rir_top.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade drops into release 1.1's slot"
