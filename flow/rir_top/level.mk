# rir_top settings for the project Makefile: the tiles and the SRAMs are macros

# Tile views
# The tile is hardened on its own and enters synthesis and layout by its abstract and
# timing views, so its RTL stays out of the top's netlist.
TILE_VIEWS ?= build/rir_tile/views
TILE_LEF   = $(TILE_VIEWS)/rir_tile.lef
TILE_LIBS  = $(TILE_VIEWS)/rir_tile_ss.lib $(TILE_VIEWS)/rir_tile_ff.lib
SRAM_LEF   = $(KIT_DIR)/lef/fakeram_256x64.lef
SRAM_LIB   = $(KIT_LIBS)/fakeram_256x64.lib
MACRO_LEFS = $(SRAM_LEF) $(TILE_LEF)

RTL_FILES := $(filter-out rtl/tile/%,$(RTL_FILES))
SLOW_LIBS += $(SRAM_LIB) $(TILE_VIEWS)/rir_tile_ss.lib
FAST_LIBS += $(SRAM_LIB) $(TILE_VIEWS)/rir_tile_ff.lib
TYPICAL_LIBS += $(SRAM_LIB) $(TILE_VIEWS)/rir_tile_tt.lib

# Synthesis and the netlist's database hold the macros' views, so a new view or another
# view folder starts the flow again from synthesis.
$(eval $(call stage_hash,macro_views,$(TILE_LEF) $(TILE_LIBS) $(SRAM_LEF) $(SRAM_LIB),$(TILE_VIEWS)))
$(STAMPS)/synth.done: $(STAMPS)/macro_views.hash

# Fixed outline from the tile's placed size
# The tiles' M7 landings go to the tile's own drop analysis, and the chip's feed points
# to the top's, so both are written here with the outline.
FLOORPLAN_SIZE = python3 $(DESIGN_DIR)/floorplan.py --tile-lef $(TILE_LEF) --sram-lef $(SRAM_LEF) \
                 --netlist $(BUILD)/synth/$(DESIGN).v --lef $(CELL_LEFS) --tcl $(WORK)/floorplan.tcl \
                 --landings $(DESIGN_DIR)/tile_landings.json --sources $(WORK)/power_sources.toml
FLOORPLAN_FILES += $(DESIGN_DIR)/floorplan.py $(DESIGN_DIR)/macros.tcl $(DESIGN_DIR)/post_floorplan.tcl $(TILE_LEF)
PLACE_FILES += $(DESIGN_DIR)/scan_stitch.tcl $(DESIGN_DIR)/place_repair.tcl

# Hooks of the later stages
CTS_FILES   += $(DESIGN_DIR)/pre_cts.tcl $(DESIGN_DIR)/post_cts.tcl
CTS_FILES   += $(if $(TILE_CLOCK_TRUNK),$(DESIGN_DIR)/tile_pins_off.tcl $(DESIGN_DIR)/tile_pins_on.tcl)
TILE_GDS    ?= build/rir_tile/rir_tile.gds
FINAL_FILES += $(wildcard $(TILE_GDS))

# The abstract blocks the whole of M7, so the chip's reserved bands are opened again.
VIEWS_FILES = $(DESIGN_DIR)/open_reserved_tracks.py
views_post  = python3 $(DESIGN_DIR)/open_reserved_tracks.py --lef $(1)/$(DESIGN).lef --def $(2) --layer M7
VIEWS_POST  = $(call views_post,$(BUILD)/views,$(BUILD)/routed.def)

# The chip's M7 bands in the final DEF, which is written from the final database
CHECK_FINAL = python3 $(DESIGN_DIR)/check_reserved.py --def $(SPARE_DEF) --floorplan $(WORK)/floorplan.tcl
check: $(STAMPS)/final.done
