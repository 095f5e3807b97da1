# Flat timing of rir_top with its eight tiles (see doc/checks.rst)
#
#   make check-flat
#   make check-flat FLAT_FAULT=1.5        tile parasitics scaled by 1.5, to see it fail

FLAT_THREADS ?= 4
FLAT_TIMEOUT ?= 900
FLAT_OUT     ?= build/rir_top/flat

# Inputs: each level's sign-off output once it has layout/final.v, else the routed
# netlist and DEF of the build, extracted by the router
FLAT_TOP_SIGNOFF  ?= build/signoff/rir_top
FLAT_TILE_SIGNOFF ?= build/signoff/rir_tile
FLAT_TOP_NETLIST  ?= build/rir_top/rir_top.v
FLAT_TOP_DEF      ?= build/rir_top/rir_top.def
FLAT_TILE_NETLIST ?= build/rir_tile/rir_tile.v
FLAT_TILE_DEF     ?= build/rir_tile/rir_tile.def
FLAT_TILE_LEF     ?= build/rir_tile/views/rir_tile.lef
FLAT_SDC_DIR      ?= flow/rir_top

FLAT_VT_FLAVOURS = RVT LVT SLVT
FLAT_SRAM_LIB    = $(KIT_LIBS)/fakeram_256x64.lib
FLAT_CELL_LEFS   = $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: check-flat
check-flat:
	python3 scripts/flat_timing.py --session "$(LAYOUT_EXE) -no_init -threads $(FLAT_THREADS) -exit {script}" \
	  --top-signoff $(FLAT_TOP_SIGNOFF) --block-signoff $(FLAT_TILE_SIGNOFF) \
	  --top-netlist $(FLAT_TOP_NETLIST) --top-def $(FLAT_TOP_DEF) \
	  --block-netlist $(FLAT_TILE_NETLIST) --block-def $(FLAT_TILE_DEF) \
	  --lefs $(TECH_LEF) $(FLAT_CELL_LEFS) --top-macro-lefs $(KIT_DIR)/lef/fakeram_256x64.lef $(FLAT_TILE_LEF) \
	  --rules $(KIT_DIR)/rcx_patterns.rules --rc-script $(KIT_DIR)/setRC.tcl \
	  --slow-libs $(call kit_libs,SS,$(FLAT_VT_FLAVOURS)) $(FLAT_SRAM_LIB) \
	  --fast-libs $(call kit_libs,FF,$(FLAT_VT_FLAVOURS)) $(FLAT_SRAM_LIB) \
	  --sdc-dir $(FLAT_SDC_DIR) --modes func shift --out $(FLAT_OUT) --timeout $(FLAT_TIMEOUT) \
	  $(if $(FLAT_FAULT),--scale-block-parasitics $(FLAT_FAULT))
