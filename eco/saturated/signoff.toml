include = "signoff/rir_top.common.toml"
name = "rir_top-saturated"
design = "$build/eco/saturated/design.json"

[vars]
build = "build/rir_top"

[files]
synth = "$build/eco/saturated/synth/rir_top.v"
def = "$build/eco/saturated/rir_top.def"
gds = "$build/eco/saturated/rir_top.gds"

# Modes, from the change's copy of the constraints
[[mode]]
name = "func"
sdc = ["$build/eco/saturated/src/flow/rir_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/eco/saturated/src/flow/rir_top/shift.sdc"]

# clk to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_sum.saturated*"]
to = ["u_control.u_apb.u_saturated_sync.stage1*"]
reason = "sticky status level SATURATED"

# Metal-only: spare cells rewired, base layers and fill as they were
[frozen]
start = "$build/eco/saturated/start.def"
keep = ["base_layers", "pins", "outline"]

# The change's own targets. The frozen check's figures count a renamed cell as one removed
# and one added, so the six spare flops that take their registers' names (the same cells in
# the same places, which base_layers proves) give 6 and 6; nothing else may be added, removed,
# moved or resized.
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_removed"
max = 6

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
