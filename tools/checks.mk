# Project checks: scan shift, reset from unknown, Vt mix (see doc/checks.rst)
#
#   make check-scan | check-reset | check-vt    (DESIGN=rir_tile or rir_top)

SIMULATOR_EXE  = /usr/local/bin/poppy
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 600

# Simulator runs
# The scripts fill in {files}, a file list, and {top}. Both run in four states, and
# netlists run with the kit's cell models with their specify blocks off.
simulate_rtl     = $(SIMULATOR_EXE) sim --threads $(CHECK_THREADS) -f {files} --top {top}
simulate_netlist = $(simulate_rtl) -nospecify

# Inputs, by default the newer of each level's final and placed DEF
# $(1) build folder, $(2) design
latest_def = $(or $(shell ls -t $(wildcard $(1)/$(2).def $(1)/placed.def) 2>/dev/null | head -n 1),$(1)/placed.def)

CHECK_BUILD        ?= $(BUILD)/checks
CHECK_DEF          ?= $(call latest_def,$(BUILD),$(DESIGN))
CHECK_CHAINS       ?= $(BUILD)/flow/scan_chains.txt
CHECK_TILE_DEF     ?= $(call latest_def,build/rir_tile,rir_tile)
CHECK_TILE_CHAINS  ?= build/rir_tile/flow/scan_chains.txt
RESET_NETLIST      ?= $(BUILD)/synth/$(DESIGN).v
RESET_TILE_NETLIST ?= build/rir_tile/synth/rir_tile.v
SLVT_MAX_PCT = 32
RVT_MIN_PCT  = 35

CHECK_CELL_MODELS = $(KIT_DIR)/verilog/stdcell
CHECK_CELL_LEFS   = $(TECH_LEF) $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_IS_TOP      = $(filter rir_top,$(DESIGN))

# Verilog netlist of a DEF, or a copy of a netlist given as such
# $(1) DEF or netlist, $(2) netlist to write, $(3) LEFs
check_netlist = echo "netlist of $(1)"; test -f $(1) || { echo "FAIL: $(1) is missing"; exit 1; }; \
	mkdir -p $(dir $(2)); \
	if [[ $(1) == *.def ]]; then \
	  LEFS="$(3)" DEF=$(1) NETLIST=$(2) $(LAYOUT_EXE) -no_init -threads $(CHECK_THREADS) -exit scripts/def_netlist.tcl \
	    > $(2).log 2>&1 || { echo "FAIL: no netlist from $(1), see $(2).log"; exit 1; }; \
	else \
	  cp $(1) $(2); \
	fi

.PHONY: check-scan check-reset check-vt

# Scan shift through every chain of the placed (later routed) netlist
# SCAN_FAULT=CHAIN:P:Q exchanges the scan inputs of two flops of a chain first.
check-scan:
	@$(call check_netlist,$(CHECK_DEF),$(CHECK_BUILD)/scan/$(DESIGN).v,$(CHECK_CELL_LEFS) $(MACRO_LEFS))
	@$(if $(CHECK_IS_TOP),$(call check_netlist,$(CHECK_TILE_DEF),$(CHECK_BUILD)/scan/rir_tile.v,$(CHECK_CELL_LEFS)))
	python3 scripts/scan_flush.py --design $(DESIGN) --netlist $(CHECK_BUILD)/scan/$(DESIGN).v --chains $(CHECK_CHAINS) \
	  $(if $(CHECK_IS_TOP),--tile-netlist $(CHECK_BUILD)/scan/rir_tile.v --tile-chains $(CHECK_TILE_CHAINS)) \
	  --models sim/fakeram_256x64.sv --cells $(CHECK_CELL_MODELS) --bench tb/scan \
	  --simulate "$(simulate_netlist)" --out $(CHECK_BUILD)/scan --timeout $(CHECK_TIMEOUT) \
	  $(if $(SCAN_FAULT),--fault $(SCAN_FAULT))

# Control outputs after reset, RTL and synthesized netlist
# RESET_PATCH=FILE applies a patch to a copy of the RTL first.
check-reset:
	python3 scripts/reset_check.py --design $(DESIGN) --rtl $(DESIGN_JSON) \
	  --rtl-models sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x64.sv \
	  --netlist $(RESET_NETLIST) $(if $(CHECK_IS_TOP),--tile-netlist $(RESET_TILE_NETLIST)) \
	  --netlist-models sim/fakeram_256x64.sv --cells $(CHECK_CELL_MODELS) --bench tb/reset \
	  --simulate "$(simulate_rtl)" --simulate-netlist "$(simulate_netlist)" \
	  --out $(CHECK_BUILD)/reset --timeout $(CHECK_TIMEOUT) $(if $(RESET_PATCH),--patch $(RESET_PATCH))

# Vt mix of the level's own cells
check-vt:
	mkdir -p $(CHECK_BUILD)
	python3 scripts/vt_mix.py $(CHECK_DEF) --slvt-max $(SLVT_MAX_PCT) --rvt-min $(RVT_MIN_PCT) \
	  | tee $(CHECK_BUILD)/vt_mix.txt
