include = "signoff/rir_top.limits.toml"
design = "design.json"

[vars]
tile_views = "build/rir_tile/views"

[files]
synth = "build/rir_top/synth/rir_top.v"
def = "build/rir_top/rir_top.def"
gds = "build/rir_top/rir_top.gds"

[[mode]]
name = "func"
sdc = ["flow/rir_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rir_top/shift.sdc"]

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

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "rir_tile"
lef = "$tile_views/rir_tile.lef"
lib = { slow = "$tile_views/rir_tile_ss.lib", typical = "$tile_views/rir_tile_tt.lib", fast = "$tile_views/rir_tile_ff.lib" }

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the nine scan chains, with the tiles' chains in chains 0 to 7, are stitched in the layout after the first global placement"
