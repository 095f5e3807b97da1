include = "signoff/rir_top.common.toml"
name = "rir_top-reset-repair"
design = "$build/eco/reset-repair/design.json"

[vars]
build = "build/rir_top"

[files]
synth = "$build/eco/reset-repair/synth/rir_top.v"
def = "$build/eco/reset-repair/rir_top.def"
gds = "$build/eco/reset-repair/rir_top.gds"

# Modes, from the change's copy of the constraints
[[mode]]
name = "func"
sdc = ["$build/eco/reset-repair/src/flow/rir_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/eco/reset-repair/src/flow/rir_top/shift.sdc"]

# clk to pclk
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

# Metal-only: spare cells rewired, base layers and fill as they were
[frozen]
start = "$build/eco/reset-repair/start.def"
keep = ["base_layers", "pins", "outline"]

# The change's own targets. The frozen check's figures count a renamed cell as one removed
# and one added, so the three spare flops that take the new registers' names (the same cells in
# the same places, which base_layers proves) give 3 and 3; nothing else may be added, removed,
# moved or resized.
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.005
