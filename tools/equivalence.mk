# Equivalence of a level's netlist with its RTL (eqcheck)
#
#   make equivalence DESIGN=rir_tile                                      routed netlist
#   make equivalence DESIGN=rir_tile NETLIST=build/rir_tile/equivalence/placed.v
#   make equivalence DESIGN=rir_tile NETLIST=build/rir_tile/synth/rir_tile.v

EQUIV_CHECKER  = /usr/local/bin/eqcheck
EQUIV_WALL    ?= 1800
EQUIV_THREADS ?= 4

NETLIST      ?= $(BUILD)/$(DESIGN).v
EQUIV_STAGES ?= $(BUILD)/synth/stages
EQUIV_WORK   ?= $(BUILD)/equivalence/$(subst /,_,$(patsubst $(BUILD)/%,%,$(basename $(NETLIST))))
EQUIV_CLOCKS  = $(shell python3 -c 'import json,sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON))

# Layout repair may take any Vt flavour, so the checker gets them all.
EQUIV_LIBS = $(SLOW_LIBS) $(filter-out $(SLOW_LIBS),$(call kit_libs,SS,RVT LVT SLVT))

# Scan is held off, and its outputs are left out on both sides. At the top the stitching
# also drives the tiles' scan inputs, which the RTL ties to zero. The tile's own proof
# shows that they do nothing with scan off, so the netlist copy gets the zeros back.
EQUIV_SCAN_ENABLE = scan_en
EQUIV_SCAN_OUT    = scan_out
EQUIV_BOX_INPUTS_rir_top = rir_tile/scan_in

.PHONY: equivalence
equivalence: $(NETLIST)
	mkdir -p $(dir $(EQUIV_WORK))
	set -o pipefail; python3 tools/equivalence.py --top $(DESIGN) --netlist $(NETLIST) --work $(EQUIV_WORK) \
	  --checker $(EQUIV_CHECKER) --synthesis $(SYNTHESIS_EXE) \
	  $(if $(EQUIV_STAGES),--stages $(EQUIV_STAGES)) --rtl $(RTL_FILES) --lib $(EQUIV_LIBS) --clock $(EQUIV_CLOCKS) \
	  --scan-enable $(EQUIV_SCAN_ENABLE) --scan-out $(EQUIV_SCAN_OUT) \
	  $(if $(EQUIV_BOX_INPUTS_$(DESIGN)),--scan-box-input $(EQUIV_BOX_INPUTS_$(DESIGN))) \
	  --wall $(EQUIV_WALL) --threads $(EQUIV_THREADS) 2>&1 | tee $(EQUIV_WORK).log

# Netlist of a DEF in the build folder, such as placed.def
EQUIV_CELL_LEFS = $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(BUILD)/equivalence/%.v: $(BUILD)/%.def scripts/def_netlist.tcl
	mkdir -p $(@D)
	LEFS="$(TECH_LEF) $(EQUIV_CELL_LEFS) $(MACRO_LEFS)" DEF=$< NETLIST=$@ \
	  $(call layout_script,scripts/def_netlist.tcl) > $(basename $@)_netlist.log 2>&1
