# rir_tile layout settings for the stock flow

TILE_DIR   := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(realpath $(TILE_DIR)/../common)
include $(COMMON_DIR)/asap7.mk

export DESIGN_NAME     = rir_tile
export DESIGN_NICKNAME = rir_tile
export PLATFORM        = asap7
export SDC_FILE        = $(TILE_DIR)/rir_tile.sdc

# Libraries
export ASAP7_USE_VT   = RVT LVT
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(SLOW_LIBS)
export FAST_LIB_FILES = $(FAST_LIBS)

# Floorplan
# floorplan.mk holds DIE_AREA and CORE_AREA, sized from the synthesized netlist by floorplan_size.py.
-include $(WORK_HOME)/floorplan.mk
export FOOTPRINT_TCL      = $(TILE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_insert.tcl
export PDN_TCL            = $(TILE_DIR)/power_grid.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# Scan
export SCAN_ENABLE = scan_en
export SCAN_INPUTS = scan_in
export SCAN_OUTPUTS = scan_out
export SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains.txt
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.10
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Spare groups on a 4 x 4 grid over the core (specification, Spare cells)
export SPARE_GRID              = 4 4
export POST_GLOBAL_PLACE_TCL   = $(COMMON_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL   = $(COMMON_DIR)/spares_hold.tcl

# Estimates
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/wire_rc.tcl

# Clock tree
# RVT buffers of three sizes, bounded skew so that the port registers stay near the
# mean arrival that the port budgets count from, and a sink slew that keeps the
# typical corner under its 60 ps limit. Timing is repaired behind the tree, after the
# constraints have been read again.
include $(TILE_DIR)/../../tools/clock_tree.mk
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
                  -root_buf BUFx12f_ASAP7_75t_R $(call tree_bounds,20,55)
export SKIP_CTS_REPAIR_TIMING = 1

# Stage 7 registers take their clock one buffer late. The accumulators' ripple into
# stage 7 is the tile's longest path, and under the 5% derates the gated branches'
# early and late arrivals cost it about 25 ps, while stage 7 to stage 8 has over
# 50 ps to spare (run record rir_tile 006).
export CLOCK_GATE_DELAYS = g_stage_gate[7].u_gate.u_icg BUFx4_ASAP7_75t_R
export LAYOUT_SDC   = $(TILE_DIR)/rir_tile.sdc
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl

# Repair settings and the repair on extracted wires are the router's own (tools/)
export REPAIR_SETTINGS_TCL   = $(PROJECT_ROOT)/tools/repair_settings.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/routed_repair.tcl

# Repair margins (ps)
# Release 1.1 must keep the tile's release 1.0 slack (setup +8.17 ps at SS, hold
# +9.69 ps at FF, both in sign-off). The repair on extracted wires keeps 8 ps of
# setup, which the late stage 7 needs to hold its gain, and hold is repaired to 7 ps
# and kept at 5. Higher targets before routing (10 and 9) added 400 buffers and
# 0.2 mW, which the top's drop analysis counts eight times (run record rir_tile 006).
export HOLD_SLACK_MARGIN   = 7
export SETUP_SLACK_MARGIN  = 5
export ROUTED_SETUP_MARGIN = 8
export ROUTED_HOLD_MARGIN  = 5

# Routing
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/post_global_route.tcl
