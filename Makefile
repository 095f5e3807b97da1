# Boatbill-RIR implementation flow
#
#   make synth | floorplan | place | cts | grt | route | final | views | picture    (DESIGN=rir_tile)
#   make record                                   SPEF and views of record (flow/common/record.mk)
#   make check | early | check-route | ci-route
#   make ci | signoff                                                   (every level)
#
# Every stage keeps a hash of its inputs in $(BUILD)/stamps and reruns only when that
# hash or an earlier stage changes, so a fresh checkout rebuilds with one command.

DESIGN  ?= rir_tile
THREADS ?= 8
BUILD   ?= build/$(DESIGN)

# Changes that the release applies to a signed-off level (eco/NAME), by level
RELEASE_ECO_rir_top = reset-repair

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/common/asap7.mk
include tools/tools.mk
include tools/checks.mk
include tools/bench.mk

# Design sources
DESIGN_JSON_rir_tile = designs/rir_tile.json
DESIGN_JSON_rir_top  = design.json
DESIGN_JSON = $(DESIGN_JSON_$(DESIGN))
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)),$(error $(DESIGN_JSON) is missing))
endif

DESIGN_DIR = flow/$(DESIGN)
SDC        = $(DESIGN_DIR)/$(DESIGN).sdc
MODE_SDCS  = $(wildcard $(DESIGN_DIR)/func.sdc $(DESIGN_DIR)/shift.sdc)

# Stock flow in our build folder
WORK    = $(abspath $(BUILD))/flow
RESULTS = $(WORK)/results/asap7/$(DESIGN)/base
REPORTS = $(WORK)/reports/asap7/$(DESIGN)/base
STAMPS  = $(BUILD)/stamps
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(DESIGN_DIR)/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=base \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(strip $(DONT_USE) $(LAYOUT_DONT_USE))" PROJECT_ROOT=$(CURDIR) $(LAYOUT_FLOW_ARGS)

.PHONY: all synth floorplan place cts grt route final views picture check early clean
.PHONY: check-route ci-route
all: views picture

synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place:     $(STAMPS)/place.done
cts:       $(STAMPS)/cts.done
grt:       $(STAMPS)/grt.done
route:     $(STAMPS)/route.done
final:     $(STAMPS)/final.done
views:     $(STAMPS)/views.done
picture:   $(BUILD)/$(DESIGN).png

# Input hashes
# A stage's hash file is rewritten only when its content changes, so make sees it as
# new exactly when an input file or setting has changed. Each make writes its own
# temporary file, since CI runs checks of a level beside each other.
define stage_hash
$(STAMPS)/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX); { sha256sum $(2); echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
endef
.PHONY: FORCE

FLOORPLAN_FILES = $(DESIGN_DIR)/config.mk $(DESIGN_DIR)/floorplan.json $(DESIGN_DIR)/pins.tcl \
                  $(DESIGN_DIR)/power_grid.tcl flow/common/floorplan_size.py flow/common/scan_insert.tcl \
                  flow/common/export_def.tcl
PLACE_FILES     = $(DESIGN_DIR)/config.mk flow/common/scan_stitch.tcl flow/common/report_stage.tcl \
                  flow/common/spares.tcl flow/common/spares_hold.tcl
STAGE_REPORTS   = flow/common/timing_report.tcl flow/common/wire_rc.tcl
REPAIR_FILES    = tools/repair_settings.tcl tools/routed_repair.tcl
CTS_FILES       = $(DESIGN_DIR)/config.mk $(SDC) flow/common/post_cts.tcl tools/clock_tree.mk $(STAGE_REPORTS) $(REPAIR_FILES)
GRT_FILES       = $(DESIGN_DIR)/config.mk flow/common/post_global_route.tcl $(STAGE_REPORTS) $(REPAIR_FILES) \
                  $(if $(PORT_BUDGETS_EACH_REPAIR),flow/common/port_budgets.tcl)
ROUTE_FILES     = $(DESIGN_DIR)/config.mk flow/common/routed_report.tcl $(STAGE_REPORTS) $(REPAIR_FILES) \
                  $(if $(PORT_BUDGETS_EACH_REPAIR),flow/common/routed_port_budgets.tcl)
FINAL_FILES     = $(DESIGN_DIR)/config.mk flow/common/gds_pins.py flow/common/export_def.tcl \
                  $(if $(VT_SWAP_BACK),flow/common/final_report.tcl flow/common/port_paths.tcl)

# Level settings
# A level with macros or a fixed outline adds its views, its sizing script and their
# inputs in its own level.mk.
FLOORPLAN_SIZE = python3 flow/common/floorplan_size.py --netlist $(BUILD)/synth/$(DESIGN).v --lef $(CELL_LEFS)
-include $(DESIGN_DIR)/level.mk
LEVEL_RTL_FILES := $(RTL_FILES)

# Equivalence and flat timing need the level's build settings above.
include tools/equivalence.mk
include tools/flat_timing.mk
include flow/common/clock.mk
include flow/common/handoff_timing.mk
include flow/common/handoff.mk
include flow/common/eco.mk
include flow/common/record.mk
include flow/common/layout_compare.mk
include flow/common/grade.mk
include flow/common/power_split.mk

$(eval $(call stage_hash,synth,$(RTL_FILES) $(SDC) $(TOOL_FILES) flow/common/asap7.mk,$(DESIGN) $(RTL_FILES) $(THREADS)))
$(eval $(call stage_hash,floorplan,$(FLOORPLAN_FILES) $(TOOL_FILES),$(strip $(DONT_USE) $(LAYOUT_DONT_USE))))
$(eval $(call stage_hash,place,$(PLACE_FILES) $(TOOL_FILES),$(strip $(DONT_USE) $(LAYOUT_DONT_USE))))
$(eval $(call stage_hash,cts,$(CTS_FILES) $(TOOL_FILES),$(strip $(DONT_USE) $(LAYOUT_DONT_USE))))
$(eval $(call stage_hash,grt,$(GRT_FILES) $(TOOL_FILES),$(strip $(DONT_USE) $(LAYOUT_DONT_USE))))
$(eval $(call stage_hash,route,$(ROUTE_FILES) $(TOOL_FILES),$(strip $(DONT_USE) $(LAYOUT_DONT_USE))))
$(eval $(call stage_hash,final,$(FINAL_FILES) $(TOOL_FILES),))
$(eval $(call stage_hash,views,flow/common/write_views.tcl $(VIEWS_FILES) $(TOOL_FILES),$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) $(if $(VT_SWAP_BACK),final/max.rpt.spef)))

# Synthesis
$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	rm -rf $(BUILD)/synth $(RESULTS)/1_*
	mkdir -p $(BUILD)/synth $(RESULTS)
	$(call synthesize,$(DESIGN),$(RTL_FILES),$(SDC),$(BUILD)/synth) > $(BUILD)/synth/synth.log 2>&1
	cp $(BUILD)/synth/$(DESIGN).v $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth > $(BUILD)/synth/load.log 2>&1
	cp $(RESULTS)/1_synth.odb $(BUILD)/synth/$(DESIGN).odb
	python3 flow/common/cell_count.py $(BUILD)/synth/$(DESIGN).v $(CELL_LEFS) | tee $(BUILD)/synth/cells.txt
	touch $@

# Floorplan: size, pins, scan flops, taps, power grid
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	mkdir -p $(WORK)
	$(FLOORPLAN_SIZE) --settings $(DESIGN_DIR)/floorplan.json --output $(WORK)/floorplan.mk | tee $(BUILD)/floorplan.txt
	$(ORFS) do-floorplan > $(BUILD)/floorplan.log 2>&1
	cp $(RESULTS)/2_floorplan.odb $(BUILD)/floorplan.odb
	RESULTS=$(RESULTS) STAGE=2_floorplan DEF=$(BUILD)/floorplan.def \
	  $(call layout_script,flow/common/export_def.tcl) > $(BUILD)/floorplan_def.log 2>&1
	touch $@

# Placement, with scan chains stitched after a first global placement
$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	$(ORFS) do-place > $(BUILD)/place.log 2>&1
	cp $(RESULTS)/3_place.odb $(BUILD)/placed.odb
	RESULTS=$(RESULTS) STAGE=3_place DEF=$(BUILD)/placed.def REPORT=$(BUILD)/placed_timing.rpt \
	  SLOW_LIBS="$(SLOW_LIBS)" $(call layout_script,flow/common/report_stage.tcl) > $(BUILD)/placed_report.log 2>&1
	grep -E '^(wns|tns|setup)' $(BUILD)/placed_timing.rpt || true
	touch $@

# Clock tree, then timing repair against the tree's own latencies
$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	$(ORFS) do-cts > $(BUILD)/cts.log 2>&1
	cp $(RESULTS)/4_cts.odb $(BUILD)/cts.odb
	cp $(REPORTS)/cts_timing.rpt $(REPORTS)/cts_timing.rpt.paths $(BUILD)/
	cat $(BUILD)/cts_timing.rpt
	touch $@

# Global routing with repair on its wires
$(STAMPS)/grt.done: $(STAMPS)/grt.hash $(STAMPS)/cts.done
	$(ORFS) do-5_1_grt > $(BUILD)/grt.log 2>&1
	cp $(RESULTS)/5_1_grt.odb $(BUILD)/grt.odb
	cp $(REPORTS)/grt_timing.rpt $(REPORTS)/grt_timing.rpt.paths $(BUILD)/
	sed -n '/Final congestion report/,/Total wirelength/p' $(WORK)/logs/asap7/$(DESIGN)/base/5_1_grt.log \
	  > $(BUILD)/grt_congestion.rpt
	cat $(BUILD)/grt_timing.rpt $(BUILD)/grt_congestion.rpt
	touch $@

# Detailed routing and filler cells, then timing on extracted wires
$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/grt.done
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BUILD)/route.log 2>&1
	cp $(RESULTS)/5_route.odb $(BUILD)/routed.odb
	cp $(REPORTS)/5_route_drc.rpt $(BUILD)/routed_drc.rpt
	RESULTS=$(RESULTS) STAGE=5_route DEF=$(BUILD)/routed.def \
	  $(call layout_script,flow/common/export_def.tcl) > $(BUILD)/routed_def.log 2>&1
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" DEF=$(BUILD)/routed.def SDC=$(SDC) \
	  REPORT=$(BUILD)/routed_timing.rpt SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  openroad -no_init -threads $(THREADS) -exit flow/common/routed_report.tcl > $(BUILD)/routed_report.log 2>&1
	cat $(BUILD)/routed_timing.rpt
	touch $@

# Threshold stage on the routed database, for a level whose settings ask for it
# (VT_SWAP_BACK): paths under the margin (ps) take cells towards SLVT under the cap (percent
# of cells), then LVT and SLVT cells step back towards RVT while setup at SS keeps the
# margin, and hold at FF may not fall below the lesser of its value before and the hold margin.
ifneq ($(VT_SWAP_BACK),)
SWAP_SESSION = LIBS="$(2)" SDC=$(SDC) SPEF=$(BUILD)/routed_timing.rpt.spef MODE=$(1) \
	MARGIN=$(VT_SWAP_MARGIN) SLVT_CAP=$(VT_SLVT_CAP) ENDPOINTS=$(BUILD)/swapback/endpoints.txt \
	$(call layout_script,flow/common/vt_swap_back.tcl)
$(eval $(call stage_hash,swapback,flow/common/vt_swap_back.tcl flow/common/wire_rc.tcl $(SDC) $(TOOL_FILES),$(VT_SWAP_MARGIN) $(VT_SWAP_HOLD_MARGIN) $(VT_SLVT_CAP)))
$(STAMPS)/swapback.done: $(STAMPS)/swapback.hash $(STAMPS)/route.done
	rm -rf $(BUILD)/swapback
	mkdir -p $(BUILD)/swapback
	ODB=$(BUILD)/routed.odb OUT_ODB=$(BUILD)/swapback/swapped.odb REPORT=$(BUILD)/swapback/setup.txt \
	  $(call SWAP_SESSION,swap,$(SLOW_LIBS)) > $(BUILD)/swapback/setup.log 2>&1
	ODB=$(BUILD)/routed.odb REPORT=$(BUILD)/swapback/hold_before.txt \
	  $(call SWAP_SESSION,hold,$(FAST_LIBS)) > $(BUILD)/swapback/hold_before.log 2>&1
	ODB=$(BUILD)/swapback/swapped.odb REPORT=$(BUILD)/swapback/hold_after.txt \
	  $(call SWAP_SESSION,hold,$(FAST_LIBS)) > $(BUILD)/swapback/hold_after.log 2>&1
	cat $(BUILD)/swapback/setup.txt
	before=$$(awk '/^before setup_wns/ {print $$5}' $(BUILD)/swapback/hold_before.txt); \
	after=$$(awk '/^before setup_wns/ {print $$5}' $(BUILD)/swapback/hold_after.txt); \
	echo "hold at FF before $$before ps, after $$after ps, margin $(VT_SWAP_HOLD_MARGIN) ps" | tee $(BUILD)/swapback/hold.txt; \
	python3 -c 'import sys; b, a, m = map(float, sys.argv[1:]); sys.exit(0 if a >= min(b, m) else 1)' \
	  "$$before" "$$after" $(VT_SWAP_HOLD_MARGIN) || { echo "swap-back: hold at FF fell under the margin"; exit 1; }
	{ echo "# after the threshold stage, setup at SS and hold at FF, one corner a session"; \
	  awk '/^after setup_wns/ {print "setup_wns", $$3}' $(BUILD)/swapback/setup.txt | tr -d ','; \
	  awk '/^before setup_wns/ {print "hold_wns", $$5}' $(BUILD)/swapback/hold_after.txt; } > $(BUILD)/swapback/stage_timing.rpt
	cp $(BUILD)/swapback/swapped.odb $(RESULTS)/5_route.odb
	touch $@
$(STAMPS)/final.done: $(STAMPS)/swapback.done

# The stage and the final report against the level's sign-off (make signoff writes it in
# build/signoff/<level>): setup of the worst endpoints, and the port paths by group, which
# must agree within 2 ps
SIGNOFF_TIMING = build/signoff/$(DESIGN)/timing/func
.PHONY: stage-correlation
stage-correlation:
	python3 scripts/stage_correlation.py --level $(DESIGN) --margin $(VT_SWAP_MARGIN) \
	  --stage $(BUILD)/swapback/endpoints.txt --signoff $(SIGNOFF_TIMING)/SS/sta.tsv | tee $(BUILD)/stage_correlation.txt; \
	  test $${PIPESTATUS[0]} -eq 0
	python3 scripts/port_correlation.py --flow $(BUILD)/final_ports.rpt --setup $(SIGNOFF_TIMING)/SS/sta.tsv \
	  --hold $(SIGNOFF_TIMING)/FF/sta.tsv | tee $(BUILD)/port_correlation.txt; test $${PIPESTATUS[0]} -eq 0
endif

# Final database, DEF, netlist, parasitics and GDS for sign-off and the level above
# The stock final report drops the routing obstructions before it writes the DEF, while the
# final database keeps them, so the DEF is written again from that database. The GDS merge
# draws no obstructions.
$(STAMPS)/final.done: $(STAMPS)/final.hash $(STAMPS)/route.done
	$(ORFS) do-finish > $(BUILD)/final.log 2>&1
	RESULTS=$(RESULTS) STAGE=6_final DEF=$(RESULTS)/6_final.def \
	  $(call layout_script,flow/common/export_def.tcl) > $(BUILD)/final_def.log 2>&1
	$(ORFS) do-gds >> $(BUILD)/final.log 2>&1
	cp $(RESULTS)/6_final.odb $(BUILD)/$(DESIGN).odb
	cp $(RESULTS)/6_final.def $(BUILD)/$(DESIGN).def
	cp $(RESULTS)/6_final.v $(BUILD)/$(DESIGN).v
	cp $(RESULTS)/6_final.spef $(BUILD)/$(DESIGN).spef
	cp $(RESULTS)/6_final.sdc $(BUILD)/$(DESIGN).sdc
	python3 flow/common/gds_pins.py $(RESULTS)/6_final.gds $(BUILD)/$(DESIGN).gds
	$(if $(VT_SWAP_BACK),$(FINAL_REPORT) && cp $(BUILD)/final/max.rpt.spef $(BUILD)/$(DESIGN).spef)
	touch $@

# After a threshold stage the level is timed again on the final layout, one corner a session
# as sign-off times it, with its port paths by group (columns: group, direction, ports,
# buffers, most buffers on one port, setup at SS, hold at FF). Its SPEF, extracted as sign-off
# extracts it, becomes the level's SPEF for the views, the clock and flat checks and the
# hand-off: the router's own extraction read the grade's tile 4 ps past the period at SS in
# its Liberty view (minimum period 629.08 ps) where sign-off read +9.9 ps of setup.
FINAL_SESSION = LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" DEF=$(BUILD)/$(DESIGN).def SDC=$(SDC) \
	SIDE=$(1) LIBS="$(2)" REPORT=$(BUILD)/final/$(1).rpt PORT_REPORT=$(BUILD)/final/ports_$(1).rpt \
	openroad -no_init -threads $(THREADS) -exit flow/common/final_report.tcl > $(BUILD)/final/$(1).log 2>&1
FINAL_REPORT = rm -rf $(BUILD)/final && mkdir -p $(BUILD)/final && \
	$(call FINAL_SESSION,max,$(SLOW_LIBS)) && $(call FINAL_SESSION,min,$(FAST_LIBS)) && \
	cat $(BUILD)/final/max.rpt $(BUILD)/final/min.rpt > $(BUILD)/final_timing.rpt && \
	{ echo "\# group direction ports buffers_total buffers_max setup_ss hold_ff"; \
	  join <(grep -v '^\#' $(BUILD)/final/ports_max.rpt | sort) <(grep -v '^\#' $(BUILD)/final/ports_min.rpt | sort) \
	  | awk '{print $$1, $$2, $$3, $$4, $$5, $$6, $$11}'; } > $(BUILD)/final_ports.rpt && \
	cat $(BUILD)/final_timing.rpt $(BUILD)/final_ports.rpt

# Abstract views for the level above, from the routed tile, one corner a session
corner_libs  = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))

$(STAMPS)/views.done: $(STAMPS)/views.hash $(STAMPS)/final.done
	mkdir -p $(BUILD)/views
	grep -v '^set_driving_cell' $(BUILD)/$(DESIGN).sdc > $(BUILD)/views/view.sdc
	$(foreach corner,slow typical fast,\
	  ODB=$(BUILD)/$(DESIGN).odb SPEF=$(BUILD)/$(DESIGN).spef DESIGN=$(DESIGN) VIEWS=$(BUILD)/views \
	  CORNER=$(corner) SDC=$(BUILD)/views/view.sdc LIBS="$(call corner_libs,$(corner))" \
	  $(call layout_script,flow/common/write_views.tcl) > $(BUILD)/views/$(corner).log 2>&1;)
	$(VIEWS_POST)
	touch $@

# Layout picture, drawn by KLayout from the final DEF
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(BUILD)/$(DESIGN).png: $(STAMPS)/final.done flow/common/picture.py
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" DEF=$(BUILD)/$(DESIGN).def IMAGE=$@ \
	  $(PICTURE_PYTHON) flow/common/picture.py > $(BUILD)/picture.log 2>&1

# The same picture with the cells coloured by threshold-voltage flavour
.PHONY: picture-vt
picture-vt: $(BUILD)/$(DESIGN)_vt.png
$(BUILD)/$(DESIGN)_vt.png: $(STAMPS)/final.done flow/common/picture.py
	LEFS="$(CHECK_CELL_LEFS) $(MACRO_LEFS)" DEF=$(BUILD)/$(DESIGN).def IMAGE=$@ VT=1 \
	  $(PICTURE_PYTHON) flow/common/picture.py > $(BUILD)/picture_vt.log 2>&1

# The clock trees drawn from driver to loads, coloured by depth from the clock port
.PHONY: picture-clock
picture-clock: $(BUILD)/$(DESIGN)_clock.png
$(BUILD)/$(DESIGN)_clock.png: $(STAMPS)/final.done flow/common/clock_picture.py
	LEFS="$(MACRO_LEFS)" DEF=$(BUILD)/$(DESIGN).def OUT=$@ \
	  $(PICTURE_PYTHON) flow/common/clock_picture.py > $(BUILD)/picture_clock.log 2>&1

# Routing gate for CI: unrouted nets, router DRC markers and slack not on the pending list
# A level with a threshold stage after routing is judged on the slack that the stage leaves.
check-route: $(STAMPS)/route.done $(if $(VT_SWAP_BACK),$(STAMPS)/final.done)
	python3 flow/common/check_route.py --build $(BUILD) --design $(DESIGN) --pending signoff/pending \
	  $(if $(VT_SWAP_BACK),--timing $(BUILD)/final_timing.rpt)

CI_BUILD ?= build/ci/$(DESIGN)
ci-route:
	rm -rf $(CI_BUILD)
	$(MAKE) --no-print-directory check-route DESIGN=$(DESIGN) BUILD=$(CI_BUILD)

# Floorplan and scan targets of the placed level, and the spare groups as the final
# database keeps them
SPARE_CHECK_rir_tile = --groups 16 16 --max-distance 20
SPARE_CHECK_rir_top  = --groups 15 25 --max-distance 60
SPARE_DEF    ?= $(BUILD)/$(DESIGN).def
SPARE_CHAINS ?= $(WORK)/scan_chains.txt
SPARE_USED   ?=
check: $(STAMPS)/place.done $(STAMPS)/final.done
	python3 $(DESIGN_DIR)/check_floorplan.py --def $(BUILD)/placed.def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --config $(DESIGN_DIR)/config.mk --chains $(WORK)/scan_chains.txt
	python3 flow/common/spare_check.py --def $(SPARE_DEF) --placed $(BUILD)/placed.def \
	  --chains $(SPARE_CHAINS) $(SPARE_CHECK_$(DESIGN)) $(if $(SPARE_USED),--used $(SPARE_USED))
	$(CHECK_FINAL)

# The spare check on its hand-written cases: the good one passes, the broken one fails
.PHONY: check-spare-cases
check-spare-cases:
	python3 flow/common/spare_check.py --def tests/cases/spares_one_group.def \
	  --chains tests/cases/spares_chains.txt --groups 1 1 --max-distance 70
	! python3 flow/common/spare_check.py --def tests/cases/spares_flop_on_clock.def \
	  --chains tests/cases/spares_chains.txt --groups 1 1 --max-distance 70
	python3 flow/common/spare_check.py --def tests/cases/spares_one_group_used.def \
	  --chains tests/cases/spares_chains.txt --groups 1 1 --max-distance 70 --used tests/cases/spares_used.txt
	! python3 flow/common/spare_check.py --def tests/cases/spares_one_group_used.def \
	  --chains tests/cases/spares_chains.txt --groups 1 1 --max-distance 70

# Constraints and taps against the sign-off limits
early: $(STAMPS)/place.done
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/placed.def --out $(BUILD)/early

# Continuous integration, and every level rebuilt and signed off from a clean build
.PHONY: ci signoff
ci:
	bash scripts/ci.sh

signoff:
	bash scripts/signoff.sh

clean:
	rm -rf $(BUILD)

# The project's checks of a change: make check-scan DESIGN=rir_top ECO=reset-repair
include flow/common/eco_checks.mk

.PHONY: print-release-eco
print-release-eco:
	@echo $(RELEASE_ECO_$(DESIGN))
