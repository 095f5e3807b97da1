# Functional ECO of a signed-off level from its change folder eco/<name>

ECO ?=
ECO_SRC     = eco/$(ECO)
ECO_DIR     = $(BUILD)/eco/$(ECO)
# A change with a base (settings.json) is made on the layout of that change, built first.
ECO_BASE   := $(if $(ECO),$(shell python3 scripts/eco/eco_config.py --eco $(ECO_SRC) --design $(DESIGN) --base-of 2>/dev/null))
ECO_START   = $(if $(ECO_BASE),$(BUILD)/eco/$(ECO_BASE),$(BUILD))
ECO_START_SDC = $(if $(ECO_BASE),$(BUILD)/eco/$(ECO_BASE)/src/$(SDC),$(SDC))
ECO_WORK    = $(abspath $(ECO_DIR))/flow
ECO_RESULTS = $(ECO_WORK)/results/asap7/$(DESIGN)/base
ECO_TAG     = $(subst -,_,$(ECO))
ECO_SDC     = $(ECO_DIR)/src/$(SDC)
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(DESIGN_DIR)/config.mk WORK_HOME=$(ECO_WORK) FLOW_VARIANT=base \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" PROJECT_ROOT=$(CURDIR) $(LAYOUT_FLOW_ARGS)

# Comparison settings: functional mode, scan outputs and scan inputs of macros left out
ECO_HOLD         ?= scan_en=0
ECO_IGNORE_PORTS ?= scan_out*
ECO_IGNORE_PINS  ?= */scan_in*
ECO_MOVE_TEST    ?= 0

# Spare flops for new registers join the level's scan chains. Long patch nets get spare
# repeaters under the slew target, and their paths are estimated against these periods.
ECO_CHAINS   ?= $(wildcard $(if $(ECO_BASE),$(ECO_START),$(WORK))/scan_chains.txt)
ECO_PERIODS  ?= clk=678 pclk=10000
ECO_MAX_SLEW ?= 240

# Routed length over Manhattan length in the wire estimates. The first layout of saturated
# routed its APB nets with slews 25 to 45 % above the estimates, and 1.3 on the length
# raises a wire's own slew by 69 %.
ECO_DETOUR ?= 1.3

# Spares left out of the patch, for one whose pins the router could not reach
ECO_AVOID_SPARES ?=

# Routing of the touched nets: held (every other wire kept exactly) or router
ECO_ROUTE ?= held


# Level settings read from its layout configuration
level_setting = $(or $(shell sed -n 's/^export $(1) *= *//p' $(DESIGN_DIR)/config.mk),\
                    $(shell sed -n 's/^export $(1) *?= *//p' $(KIT_DIR)/config.mk))
ECO_MIN_LAYER     = $(call level_setting,MIN_ROUTING_LAYER)
ECO_MAX_LAYER     = $(call level_setting,MAX_ROUTING_LAYER)
ECO_MIN_CLK_LAYER = $(call level_setting,MIN_CLK_ROUTING_LAYER)

ECO_START_FILES = $(ECO_START)/$(DESIGN).odb $(ECO_START)/$(DESIGN).def $(ECO_START)/$(DESIGN).v \
                  $(ECO_START)/$(DESIGN).spef $(ECO_START)/$(DESIGN).sdc $(WORK)/floorplan.mk

ECO_TIMING = LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	openroad -no_init -threads $(THREADS) -exit flow/common/routed_report.tcl

.PHONY: eco eco-source eco-signoff eco-test eco-check-name
eco-check-name:
	@test -n "$(ECO)" || { echo "eco: name the change with ECO=<name>"; exit 1; }
	@test -d $(ECO_SRC) || { echo "eco: no change folder $(ECO_SRC)"; exit 1; }

# The change's patched copy of the sources alone, for its function checks
eco-source: eco-check-name
	mkdir -p $(ECO_DIR)
	python3 scripts/eco/eco_config.py --eco $(ECO_SRC) --design $(DESIGN) --rtl $(LEVEL_RTL_FILES) \
	  --design-json $(DESIGN_JSON_$(DESIGN)) --copy $(ECO_DIR)/src --out $(ECO_DIR)/change.json

eco: eco-check-name
	@for file in $(ECO_START_FILES); do \
	  test -s $$file || { echo "eco: start file $$file is missing"; exit 1; }; \
	done
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR) $(ECO_RESULTS)
	date +%s > $(ECO_DIR)/started

# Patched copy of the sources, the RTL list and the design JSON in it
	python3 scripts/eco/eco_config.py --eco $(ECO_SRC) --design $(DESIGN) --rtl $(LEVEL_RTL_FILES) \
	  --design-json $(DESIGN_JSON_$(DESIGN)) --copy $(ECO_DIR)/src --out $(ECO_DIR)/change.json

# Start copy, kept for the frozen check
	cp $(ECO_START)/$(DESIGN).odb $(ECO_DIR)/start.odb
	cp $(ECO_START)/$(DESIGN).def $(ECO_DIR)/start.def

# Synthesis of the changed RTL
	$(call synthesize,$(DESIGN),$$(cat $(ECO_DIR)/change.rtl),$(ECO_SDC),$(ECO_DIR)/synth) > $(ECO_DIR)/synth.log 2>&1

# Patch
	FLOW_HOME=$(FLOW_HOME) python3 scripts/eco/eco_patch.py --final $(ECO_START)/$(DESIGN).v \
	  --new $(ECO_DIR)/synth/$(DESIGN).v --top $(DESIGN) --lib $(SLOW_LIBS) --lib-cache $(ECO_DIR)/cells.json \
	  --kind $$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["kind"])' $(ECO_DIR)/change.json) \
	  --tag $(ECO_TAG) --def $(ECO_DIR)/start.def --hold $(ECO_HOLD) \
	  --ignore-port '$(ECO_IGNORE_PORTS)' --ignore-pin '$(ECO_IGNORE_PINS)' \
	  --settings $(ECO_SRC)/settings.json $(if $(ECO_CHAINS),--chains $(ECO_CHAINS)) \
	  --chains-out $(ECO_DIR)/scan_chains.txt --spares-out $(ECO_DIR)/spares_used.txt \
	  --hold-pins $(ECO_DIR)/hold_pins.txt --timing-cache $(ECO_DIR)/timing.json \
	  --wire-rc flow/common/wire_rc.tcl --periods $(ECO_PERIODS) --max-slew $(ECO_MAX_SLEW) --detour $(ECO_DETOUR) \
	  $(if $(ECO_AVOID_SPARES),--avoid $(ECO_AVOID_SPARES)) \
	  --json $(ECO_DIR)/patch.json --tcl $(ECO_DIR)/patch.tcl | tee $(ECO_DIR)/patch.log
# The spares of the layout's earlier changes stay used, under the names that they gave them.
	$(if $(ECO_BASE),grep -v '^#' $(ECO_START)/spares_used.txt >> $(ECO_DIR)/spares_used.txt)

# Layout: the patch, its nets routed again, fill
	test "$(ECO_ROUTE)" = held -o "$(ECO_ROUTE)" = router || { echo "eco: ECO_ROUTE is held or router"; exit 1; }
	START_ODB=$(abspath $(ECO_DIR))/start.odb PATCH_TCL=$(abspath $(ECO_DIR))/patch.tcl \
	  ECO_DIR=$(abspath $(ECO_DIR)) OUT_ODB=$(ECO_RESULTS)/6_1_fill.odb ECO_MOVE_TEST=$(ECO_MOVE_TEST) \
	  ECO_ROUTE=$(ECO_ROUTE) PATCHED_DEF=$(abspath $(ECO_DIR))/patched.def \
	  FASTROUTE_TCL=$(KIT_DIR)/fastroute.tcl MIN_ROUTING_LAYER=$(ECO_MIN_LAYER) \
	  MAX_ROUTING_LAYER=$(ECO_MAX_LAYER) MIN_CLK_ROUTING_LAYER=$(ECO_MIN_CLK_LAYER) \
	  ECO_HOLD_MARGIN=$(call level_setting,HOLD_SLACK_MARGIN) LAYOUT_SDC=$(ECO_SDC) \
	  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" LAYER_PARASITICS_FILE=flow/common/wire_rc.tcl \
	  $(call layout_script,flow/common/eco_apply.tcl) > $(ECO_DIR)/layout.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/layout.log; exit 1; }
ifeq ($(ECO_ROUTE),held)
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" PATCHED_DEF=$(abspath $(ECO_DIR))/patched.def \
	  ROUTED_DEF=$(abspath $(ECO_DIR))/routed.def ECO_DIR=$(abspath $(ECO_DIR)) \
	  FASTROUTE_TCL=$(KIT_DIR)/fastroute.tcl MIN_ROUTING_LAYER=$(ECO_MIN_LAYER) \
	  MAX_ROUTING_LAYER=$(ECO_MAX_LAYER) MIN_CLK_ROUTING_LAYER=$(ECO_MIN_CLK_LAYER) \
	  $(call layout_script,flow/common/eco_route_held.tcl) > $(ECO_DIR)/route.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/route.log; exit 1; }
	python3 scripts/eco/def_splice.py --patched $(ECO_DIR)/patched.def --routed $(ECO_DIR)/routed.def \
	  --layout $(ECO_DIR)/layout.txt --out $(ECO_DIR)/spliced.def
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SPLICED_DEF=$(abspath $(ECO_DIR))/spliced.def \
	  ECO_DIR=$(abspath $(ECO_DIR)) OUT_ODB=$(ECO_RESULTS)/6_1_fill.odb \
	  $(call layout_script,flow/common/eco_read_spliced.tcl) > $(ECO_DIR)/spliced.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/spliced.log; exit 1; }
endif
	grep -v '^rerouted' $(ECO_DIR)/layout.txt
# The move test leaves two cells overlapping, which the router cannot clear around held wires.
	test "$(ECO_MOVE_TEST)" = 1 -o ! -s $(ECO_DIR)/route_drc.rpt \
	  || { echo "eco: the router left violations in route_drc.rpt"; exit 1; }

# Final stage of the stock flow on the patched database: DEF, netlist, SPEF, GDS. Its
# constraints are the change's, written out on the patched database with the tree built.
	ODB=$(ECO_RESULTS)/6_1_fill.odb LIBS="$(SLOW_LIBS)" SPEF=$(ECO_START)/$(DESIGN).spef SDC=$(ECO_SDC) \
	  RESOLVED=$(ECO_RESULTS)/6_1_fill.sdc SLACK=$(ECO_DIR)/route_sdc_slack.txt \
	  $(call layout_script,flow/common/write_sdc.tcl) > $(ECO_DIR)/route_sdc.log 2>&1
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(WORK)/floorplan.mk $(ECO_WORK)/
	$(if $(wildcard $(WORK)/floorplan.tcl),cp $(WORK)/floorplan.tcl $(ECO_WORK)/)
	$(ECO_ORFS) do-6_final.sdc do-6_report > $(ECO_DIR)/final.log 2>&1
	RESULTS=$(ECO_RESULTS) STAGE=6_final DEF=$(ECO_RESULTS)/6_final.def \
	  $(call layout_script,flow/common/export_def.tcl) > $(ECO_DIR)/final_def.log 2>&1
	$(ECO_ORFS) do-gds >> $(ECO_DIR)/final.log 2>&1
	cp $(ECO_RESULTS)/6_final.odb $(ECO_DIR)/$(DESIGN).odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/$(DESIGN).def
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/$(DESIGN).v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_DIR)/$(DESIGN).spef
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_DIR)/$(DESIGN).sdc
	python3 flow/common/gds_pins.py $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/$(DESIGN).gds

# The routed netlist must now match the new one at every endpoint.
	python3 scripts/eco/eco_patch.py --check-only --final $(ECO_DIR)/$(DESIGN).v \
	  --new $(ECO_DIR)/synth/$(DESIGN).v --top $(DESIGN) --lib $(SLOW_LIBS) --lib-cache $(ECO_DIR)/cells.json \
	  --kind all-layer --tag check --hold $(ECO_HOLD) --ignore-port '$(ECO_IGNORE_PORTS)' \
	  --ignore-pin '$(ECO_IGNORE_PINS)' --json $(ECO_DIR)/check.json --tcl /dev/null | tee $(ECO_DIR)/check.log

# Hold of the patched paths at the fast corner, and dont_touch again on the unused spares
	ODB=$(ECO_DIR)/$(DESIGN).odb SPEF=$(ECO_DIR)/$(DESIGN).spef SDC=$(ECO_SDC) LIBS="$(FAST_LIBS)" \
	  PINS=$(ECO_DIR)/hold_pins.txt REPORT=$(ECO_DIR)/hold.txt \
	  $(call layout_script,flow/common/eco_finish.tcl) > $(ECO_DIR)/finish.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/finish.log; exit 1; }
	cat $(ECO_DIR)/hold.txt

# Timing before and after, from the level's routed report
	SDC=$(ECO_START_SDC) DEF=$(ECO_START)/$(DESIGN).def REPORT=$(ECO_DIR)/timing_before.rpt $(ECO_TIMING) > $(ECO_DIR)/timing_before.log 2>&1
	SDC=$(ECO_SDC) DEF=$(ECO_DIR)/$(DESIGN).def REPORT=$(ECO_DIR)/timing_after.rpt $(ECO_TIMING) > $(ECO_DIR)/timing_after.log 2>&1
	cp $(ECO_DIR)/timing_after.rpt $(ECO_DIR)/routed_timing.rpt
	if [ -f $(ECO_DIR)/timing_after.rpt.paths ]; then cp $(ECO_DIR)/timing_after.rpt.paths $(ECO_DIR)/routed_timing.rpt.paths; fi

# Timing views of the changed level, one corner a session, as its own build writes them
	mkdir -p $(ECO_DIR)/views
	grep -v '^set_driving_cell' $(ECO_DIR)/$(DESIGN).sdc > $(ECO_DIR)/views/view.sdc
	$(foreach corner,slow typical fast,\
	  ODB=$(ECO_DIR)/$(DESIGN).odb SPEF=$(ECO_DIR)/$(DESIGN).spef DESIGN=$(DESIGN) VIEWS=$(ECO_DIR)/views \
	  CORNER=$(corner) SDC=$(ECO_DIR)/views/view.sdc LIBS="$(call corner_libs,$(corner))" \
	  $(call layout_script,flow/common/write_views.tcl) > $(ECO_DIR)/views/$(corner).log 2>&1 \
	  || { tail -20 $(ECO_DIR)/views/$(corner).log; exit 1; };)
	$(if $(views_post),$(call views_post,$(ECO_DIR)/views,$(ECO_DIR)/$(DESIGN).def))

	python3 scripts/eco/eco_report.py --eco-dir $(ECO_DIR) --design $(DESIGN) --name $(ECO) \
	  --start-def $(ECO_DIR)/start.def --final-def $(ECO_DIR)/$(DESIGN).def --out $(ECO_DIR)/eco.json

# Sign-off of the change: the frozen layout, equivalence with the new netlist, slack
eco-signoff: eco-check-name
	signoff run $(ECO_SRC)/signoff.toml -D build=$(BUILD) -j $(THREADS) --only frozen,equiv,slack \
	  --out $(ECO_DIR)/signoff

eco-test:
	bash scripts/eco/test_eco.sh
