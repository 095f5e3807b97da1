# Hand-off of both levels, their Vt mix, and the tile's Liberty views against flat timing
# (see doc/checks.rst)
#
#   make handoff RUN=release-1
#   make check-vt-report DESIGN=rir_tile|rir_top
#   make check-liberty
#   make check-liberty LIBERTY_SLOW_VIEW=build/rir_tile/record/views/rir_tile_tt.lib    to see it fail
#   bash tests/cases/liberty_bad_inputs.sh SCRATCH                                 both bad inputs

# Inputs: the level build folders as they are
# The stamps are named by absolute path, so the stage rules of the Makefile, which name
# them relative to the checkout, never match them and nothing is rebuilt from here. A
# missing stamp stops make with "No rule to make target".
HANDOFF_BUILD  ?= $(CURDIR)/build
HANDOFF_OUT    ?= build/handoff
HANDOFF_LEVELS  = rir_tile rir_top
HANDOFF_BLOCK   = rir_tile
# A level without a threshold stage hands off its SPEF and views of record (record.mk).
HANDOFF_RECORD  = $(if $(VT_SWAP_BACK),,record)
HANDOFF_STAMPS  = $(foreach level,$(HANDOFF_LEVELS),$(foreach stage,final views $(HANDOFF_RECORD),$(HANDOFF_BUILD)/$(level)/stamps/$(stage).done))
HANDOFF_BLOCK_VIEWS = $(HANDOFF_BUILD)/$(HANDOFF_BLOCK)/$(if $(HANDOFF_RECORD),$(HANDOFF_RECORD)/)views
record_spef = $(call level_files,$(1))/$(if $(HANDOFF_RECORD),$(HANDOFF_RECORD)/)$(1).spef
HANDOFF_FLAT   ?= $(FLAT_OUT)/summary.txt
HANDOFF_REPOSITORY ?= .

# A level with a release change hands off the change's final files and constraints.
level_files = $(HANDOFF_BUILD)/$(1)$(if $(RELEASE_ECO_$(1)),/eco/$(RELEASE_ECO_$(1)))
level_flow  = $(if $(RELEASE_ECO_$(1)),$(HANDOFF_BUILD)/$(1)/eco/$(RELEASE_ECO_$(1))/src/flow,flow)

ifneq ($(filter handoff check-liberty,$(MAKECMDGOALS)),)
ifneq ($(filter $(HANDOFF_STAMPS),$(STAMPS)/final.done $(STAMPS)/views.done $(STAMPS)/record.done),)
$(error BUILD is the absolute path of a level that the hand-off reads, so its stage rules would run: give BUILD relative to the checkout)
endif
endif

.PHONY: handoff check-vt-report check-liberty

# Vt mix of a level, the top also flat with its eight tiles
# A level with a threshold stage after routing is timed as that stage leaves it.
level_timing = $(firstword $(wildcard $(call level_files,$(1))/final_timing.rpt) $(call level_files,$(1))/routed_timing.rpt)

# $(1) level
vt_report = python3 scripts/vt_report.py --name $(1) --layout $(call level_files,$(1))/$(1).def \
	--timing $(call level_timing,$(1)) \
	--lefs $(CHECK_CELL_LEFS) $(KIT_DIR)/lef/fakeram_256x64.lef $(HANDOFF_BUILD)/$(HANDOFF_BLOCK)/views/$(HANDOFF_BLOCK).lef \
	--slvt-max $(SLVT_MAX_PCT) --rvt-min $(RVT_MIN_PCT) \
	$(if $(filter-out $(HANDOFF_BLOCK),$(1)),--block $(HANDOFF_BLOCK) --copies 8 \
	  --block-layout $(HANDOFF_BUILD)/$(HANDOFF_BLOCK)/$(HANDOFF_BLOCK).def --flat-timing $(HANDOFF_FLAT))

VT_REPORT_OUT ?= $(CHECK_BUILD)/vt_report.txt

check-vt-report:
	$(call vt_report,$(DESIGN)) --out $(VT_REPORT_OUT)

# Hand-off folder and manifest
# The Vt reports are judged by scripts/handoff.py, which writes no manifest while one of
# them fails, so both are written first even when the first one misses.
HANDOFF_THREADS  ?= 4
HANDOFF_SESSIONS ?= $(HANDOFF_OUT)_sessions

# The mode constraints are also written back resolved, read with the SS cells and, for
# the top, the SRAM and the tile's SS view.
# The constraints are resolved for each corner in openroad, as sign-off reads them, from the
# final DEF, so that the mean arrival leaves the macros out as sign-off's does.
HANDOFF_RESOLVE_SESSION = openroad -no_init -threads $(HANDOFF_THREADS) -exit {script}
lc = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

handoff: THREADS = $(HANDOFF_THREADS)
handoff: $(HANDOFF_STAMPS) $(foreach corner,SS TT FF,$(call seq_libs,$(corner)))
	@test -n "$(RUN)" || { echo "FAIL: name the run, for example RUN=release-1"; exit 1; }
	$(foreach level,$(HANDOFF_LEVELS),$(call vt_report,$(level)) --out $(HANDOFF_OUT)/$(level)/$(level)_vt.txt || true;)
	python3 scripts/handoff.py --build $(HANDOFF_BUILD) --out $(HANDOFF_OUT) --run $(RUN) \
	  --levels $(HANDOFF_LEVELS) --block $(HANDOFF_BLOCK) \
	  --session "$(call layout_script,{script})" --sessions $(HANDOFF_SESSIONS) --repository $(HANDOFF_REPOSITORY) \
	  --sdc-libs $(call kit_libs,SS,$(FLAT_VT_FLAVOURS)) \
	  --macro-libs $(FLAT_SRAM_LIB) $(HANDOFF_BLOCK_VIEWS)/$(HANDOFF_BLOCK)_ss.lib \
	  $(if $(HANDOFF_RECORD),--record $(HANDOFF_RECORD)) --resolve-session "$(HANDOFF_RESOLVE_SESSION)" \
	  --lefs $(TECH_LEF) $(FLAT_CELL_LEFS) $(KIT_DIR)/lef/fakeram_256x64.lef \
	  $(foreach corner,SS TT FF,--$(call lc,$(corner))-libs $(call corner_cell_libs,$(corner)) $(FLAT_SRAM_LIB)) \
	  $(foreach level,$(HANDOFF_LEVELS),$(if $(RELEASE_ECO_$(level)),--level-files $(level)=$(call level_files,$(level)) \
	  --level-flow $(level)=$(call level_flow,$(level))))

# The tile's Liberty views against flat timing of the same databases
LIBERTY_THREADS   ?= 4
LIBERTY_TIMEOUT   ?= 900
LIBERTY_LIMIT     ?= 2
LIBERTY_OUT       ?= $(call level_files,rir_top)/liberty
LIBERTY_SLOW_VIEW ?= $(HANDOFF_BLOCK_VIEWS)/$(HANDOFF_BLOCK)_ss.lib
LIBERTY_FAST_VIEW ?= $(HANDOFF_BLOCK_VIEWS)/$(HANDOFF_BLOCK)_ff.lib
LIBERTY_MISSES    ?= flow/rir_top/liberty_misses.json

check-liberty: THREADS = $(LIBERTY_THREADS)
check-liberty: $(HANDOFF_STAMPS)
	python3 scripts/liberty_check.py --session "$(call layout_script,{script})" \
	  --top rir_top --block $(HANDOFF_BLOCK) --copies 8 \
	  --top-netlist $(call level_files,rir_top)/rir_top.v --top-spef $(call record_spef,rir_top) \
	  --block-netlist $(HANDOFF_BUILD)/$(HANDOFF_BLOCK)/$(HANDOFF_BLOCK).v \
	  --block-spef $(call record_spef,$(HANDOFF_BLOCK)) \
	  --slow-libs $(call kit_libs,SS,$(FLAT_VT_FLAVOURS)) $(FLAT_SRAM_LIB) \
	  --fast-libs $(call kit_libs,FF,$(FLAT_VT_FLAVOURS)) $(FLAT_SRAM_LIB) \
	  --slow-view $(LIBERTY_SLOW_VIEW) --fast-view $(LIBERTY_FAST_VIEW) \
	  --sdc-dir $(call level_flow,rir_top)/rir_top --modes func shift --limit $(LIBERTY_LIMIT) --misses $(LIBERTY_MISSES) \
	  --out $(LIBERTY_OUT) --timeout $(LIBERTY_TIMEOUT)
