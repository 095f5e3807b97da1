# Team tools: what runs each step (see README.rst)

SYNTHESIS_EXE = /usr/local/bin/gatesyn
LAYOUT_EXE    = /usr/local/bin/laypnr

# Synthesis
# $(1) top module, $(2) RTL files, $(3) SDC, $(4) output folder
synthesize = DESIGN_NAME=$(1) RTL_FILES="$(2)" SDC_FILE=$(3) SYNTH_DIR=$(4) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE)" THREADS=$(THREADS) \
	$(SYNTHESIS_EXE) tools/synth.tcl

# Layout sessions
# The stock flow runs with the router in place of openroad; scripts of our own run alike.
LAYOUT_FLOW_ARGS = OPENROAD_EXE=$(LAYOUT_EXE)
layout_script    = $(LAYOUT_EXE) -no_init -threads $(THREADS) -exit $(1)

TOOL_FILES = tools/tools.mk tools/synth.tcl

# The team tools come with the machine; no registry serves them.
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTHESIS_EXE) $(LAYOUT_EXE) $(SIMULATOR_EXE) $(EQUIVALENCE_EXE); do \
	  test -x $$tool || { echo "missing team tool: $$tool"; exit 1; }; \
	done
