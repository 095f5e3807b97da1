# rir_top layout settings for the stock flow

TOP_DIR    := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
export COMMON_DIR := $(realpath $(TOP_DIR)/../common)
include $(COMMON_DIR)/asap7.mk

export DESIGN_NAME     = rir_top
export DESIGN_NICKNAME = rir_top
export PLATFORM        = asap7
export SDC_FILE        = $(TOP_DIR)/rir_top.sdc
export TOP_SDC         = $(TOP_DIR)/rir_top.sdc
export LAYOUT_SDC      = $(TOP_DIR)/rir_top.sdc

# Macros
# The tile is placed from its abstract and timed by its own SS and FF views. The SRAM
# has a typical view only, which the constraints derate by 10%.
TILE_VIEWS ?= $(PROJECT_ROOT)/build/rir_tile/views
export TILE_LEF  = $(TILE_VIEWS)/rir_tile.lef
export SRAM_LEF  = $(KIT_DIR)/lef/fakeram_256x64.lef
SRAM_LIB         = $(KIT_LIBS)/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_VIEWS)/rir_tile_ff.lib

# Libraries
export ASAP7_USE_VT   = RVT LVT
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(SLOW_LIBS) $(SRAM_LIB) $(TILE_VIEWS)/rir_tile_ss.lib
export FAST_LIB_FILES = $(FAST_LIBS) $(SRAM_LIB) $(TILE_VIEWS)/rir_tile_ff.lib

# Floorplan
# floorplan.mk holds DIE_AREA and CORE_AREA and floorplan.tcl the places of the
# macros, both written by floorplan.py from the tile's size.
-include $(WORK_HOME)/floorplan.mk
export FLOORPLAN_TCL       = $(WORK_HOME)/floorplan.tcl
export FOOTPRINT_TCL       = $(TOP_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(TOP_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export PDN_TCL             = $(TOP_DIR)/power_grid.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# Rows stop two sites and two rows short of a macro, so that the hold buffers of the
# SRAM inputs can sit right at the pin edge.
export MACRO_ROWS_HALO_X = 0.108
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO  = 1 1

# Scan
export SCAN_ENABLE     = scan_en
export SCAN_INPUTS     = scan_in
export SCAN_OUTPUTS    = scan_out
export SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains.txt
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/scan_stitch.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL        = $(TOP_DIR)/place_repair.tcl

# Spare groups at the control logic and then wherever cells lie farther than the
# radius from a group (specification, Spare cells)
export SPARE_NEAR              = u_control.u_apb u_control.u_status u_control.u_load
export SPARE_RADIUS            = 55
export POST_GLOBAL_PLACE_TCL   = $(COMMON_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL   = $(COMMON_DIR)/spares_hold.tcl

# Estimates
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/wire_rc.tcl

# Clock tree
# RVT buffers, and skew bounded so that the port registers stay near the mean arrival
# that the port budgets count from. The tiles' clock pins are balanced by the latency
# from pin to registers that their views give. The SRAMs' clock pins are taken off
# before the tree is built and hung on its register leaves after, because the tree
# builder would give them a macro tree of their own with the tiles.
include $(TOP_DIR)/../../tools/clock_tree.mk
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
                  -root_buf BUFx12f_ASAP7_75t_R $(call tree_bounds,25,55)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL  = $(TOP_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl

# Repair margins (ps)
# Hold is repaired at the fast corner on top of the 8 ps hold uncertainty. The SRAM
# inputs need about 50 ps of hold, which the buffers in front of their pin edges take.
# Release 1.1 must keep release 1.0's +7.21 ps of hold at the APB inputs (apb_pwdata
# into u_control.u_apb.pwdata), which a target of 5 ps left at +5.4, and the +9.10 ps
# of flat timing between registers, where the broadcast's scan links (data_stage into
# the rasterizer's SI pins) read +7.6 ps in sign-off after a routed target of 7 ps.
# Sign-off reads these links up to 1.6 ps below the flow, so hold is repaired to 11 ps
# before and after routing. Routed setup keeps 6 ps, above release 1.0's +5.37.
export HOLD_SLACK_MARGIN   = 11
export SETUP_SLACK_MARGIN  = 5
export ROUTED_SETUP_MARGIN = 6
export ROUTED_HOLD_MARGIN  = 11

# Repair
# The repairs behind the tree, on global routes and on the routed wires share the
# settings of the tile, whose area also counts for less than its clock. Hold reads up
# to 17 ps worse on the routed wires than on the global routes, mostly on scan-in paths
# and SRAM inputs, so the routed design is repaired once more before the fillers.
export REPAIR_SETTINGS_TCL = $(PROJECT_ROOT)/tools/repair_settings.tcl

# Routing
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/routed_repair.tcl

# Filler
# Plain fillers only: decap cells dropped in after routing can break spacing to wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# GDS
# The tiles' layout is merged from the tile's own GDS. Until the tile has one, its
# cell stays empty and the top is built on the tile's abstract alone.
TILE_GDS ?= $(PROJECT_ROOT)/build/rir_tile/rir_tile.gds
ifneq ($(wildcard $(TILE_GDS)),)
export ADDITIONAL_GDS  = $(TILE_GDS)
else
export GDS_ALLOW_EMPTY = fakeram.*|rir_tile
endif
