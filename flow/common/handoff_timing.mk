# Each level of a hand-off folder timed from its own files against sign-off, by group of paths
#
#   make check-handoff-timing
#   make check-handoff-timing HANDOFF_TIMING_DIR=build/grade-1600/src/build/handoff \
#     HANDOFF_TIMING_TILE_SIGNOFF=build/signoff/rir_tile_1600 HANDOFF_TIMING_TOP_SIGNOFF=build/signoff/rir_top_1600
#   make check-handoff-timing HANDOFF_TIMING_COMPARE_ONLY=1     regroup the results already in HANDOFF_TIMING_OUT
#   make check-handoff-timing-cases

HANDOFF_TIMING_DIR          ?= build/handoff
HANDOFF_TIMING_TILE_SIGNOFF ?= build/signoff/rir_tile
HANDOFF_TIMING_TOP_SIGNOFF  ?= build/signoff/rir_top
HANDOFF_TIMING_OUT          ?= $(HANDOFF_TIMING_DIR)_timing
HANDOFF_TIMING_LIMIT        ?= 0.5
HANDOFF_TIMING_THREADS      ?= 4
HANDOFF_TIMING_JOBS         ?= 2
HANDOFF_TIMING_TIMEOUT      ?= 600
HANDOFF_TIMING_CASES_OUT    ?= build/handoff_timing_cases

# The sessions run in OpenSTA, the timer that sign-off runs: the router's own timer applies an
# output delay's reference pin at its early arrival and adds a delay for inputs that switch
# together, which read the outputs up to 41 ps and some cells up to 10 ps off sign-off.
HANDOFF_TIMING_SESSION = sta -no_init -no_splash -threads $(HANDOFF_TIMING_THREADS) -exit {script}

# The cell libraries are the kit's, but for the clock gates: OpenSTA evaluates the condition
# of the gate's falling clock arc under case analysis, so with test_mode at 1 in shift mode it
# turns every gated clock off (709 of the tile's 7,967 endpoints were timed). The sequential
# libraries are read from copies without that condition, as sign-off reads them.
SEQ_COPIES = build/kit
seq_libs   = $(patsubst $(KIT_LIBS)/%,$(SEQ_COPIES)/%,$(filter %_SEQ_RVT_$(1)_nldm_220123.lib,$(call kit_libs,$(1),RVT)))
corner_cell_libs = $(filter-out %_SEQ_RVT_$(1)_nldm_220123.lib,$(call kit_libs,$(1),$(FLAT_VT_FLAVOURS))) $(call seq_libs,$(1))

$(SEQ_COPIES)/%_nldm_220123.lib: $(KIT_LIBS)/%_nldm_220123.lib
	mkdir -p $(@D)
	awk 'last ~ /timing_type : combinational_fall;/ && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { print ""; cut++; last = $$0; next } \
	  { print; last = $$0 } END { if (!cut) exit 1 }' $< > $@.new
	mv $@.new $@

HANDOFF_TIMING_ARGS = --handoff $(HANDOFF_TIMING_DIR) \
	--signoff rir_tile=$(HANDOFF_TIMING_TILE_SIGNOFF) rir_top=$(HANDOFF_TIMING_TOP_SIGNOFF) \
	--levels rir_tile rir_top --block rir_tile --sram-cell fakeram_256x64 \
	--limit $(HANDOFF_TIMING_LIMIT) --out $(HANDOFF_TIMING_OUT)

.PHONY: check-handoff-timing check-handoff-timing-cases
check-handoff-timing: $(call seq_libs,SS) $(call seq_libs,FF)
	python3 scripts/handoff_timing.py $(HANDOFF_TIMING_ARGS) \
	  $(if $(HANDOFF_TIMING_COMPARE_ONLY),--compare-only, \
	  --session "$(HANDOFF_TIMING_SESSION)" --jobs $(HANDOFF_TIMING_JOBS) --timeout $(HANDOFF_TIMING_TIMEOUT) \
	  --slow-libs $(call corner_cell_libs,SS) $(FLAT_SRAM_LIB) \
	  --fast-libs $(call corner_cell_libs,FF) $(FLAT_SRAM_LIB))

# Hand-written results of both sources, grouped without a session
check-handoff-timing-cases:
	bash tests/cases/handoff_timing/run.sh $(HANDOFF_TIMING_CASES_OUT)
