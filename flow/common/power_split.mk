# Power split by part and cells by origin of a level's final layout
#
#   make power-split DESIGN=rir_tile [SIGNOFF_OUT=build/signoff/rir_tile]
#   make power-split DESIGN=rir_top ECO=saturated          the change's top, release 1.2
#   make cell-origin DESIGN=rir_top [ECO=saturated]
#   make grade-run GRADE=1600 DESIGN=rir_top GRADE_TARGETS="power-split cell-origin"
#   make check-power-split-cases
#
# Both tables go into the level's build folder (the change's folder with ECO), or into OUT=.

POWER_THREADS ?= 3
POWER_TIMEOUT ?= 1800

# The level's folder and its sign-off run. A grade's copy links build/<level> to the grade's
# own folder, so the folder's real name is also the name of the level's configuration.
LEVEL_DIR       = $(if $(ECO),$(ECO_DIR),$(BUILD))
LEVEL_NAME      = $(notdir $(realpath $(BUILD)))
SPLIT_DIR       = $(if $(filter command line,$(origin OUT)),$(OUT),$(LEVEL_DIR))
SIGNOFF_OUT    ?= build/signoff/$(DESIGN)
POWER_CONFIG   ?= $(if $(ECO),$(ECO_SRC)/signoff.toml,signoff/$(LEVEL_NAME).toml)
POWER_CLOCKS   ?= $(shell python3 -c 'import json, sys; \
	print(" ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_JSON))

# The top's macros: the SRAMs count with their Liberty power and the configuration's
# macro_mw, each tile with its own level's sign-off figure.
POWER_SRAM_CELLS_rir_top  = fakeram_256x64
POWER_BLOCK_CELLS_rir_top = rir_tile
POWER_BLOCK_REPORT       ?= build/signoff/rir_tile/report.json
POWER_MACRO_ARGS = $(if $(POWER_SRAM_CELLS_$(DESIGN)),--sram-cells $(POWER_SRAM_CELLS_$(DESIGN))) \
	$(if $(POWER_BLOCK_CELLS_$(DESIGN)),--block-cells $(POWER_BLOCK_CELLS_$(DESIGN)) --block-report $(POWER_BLOCK_REPORT))

.PHONY: power-split cell-origin check-power-split-cases
power-split: THREADS = $(POWER_THREADS)
power-split:
	mkdir -p $(SPLIT_DIR)
	python3 flow/common/power_split.py --design $(LEVEL_NAME)$(if $(ECO),-$(ECO)) --top $(DESIGN) \
	  --signoff $(SIGNOFF_OUT) --config $(POWER_CONFIG) --libs $(TYPICAL_LIBS) --clock-ports $(POWER_CLOCKS) \
	  $(POWER_MACRO_ARGS) --session "$(call layout_script,{script})" --script flow/common/power_split.tcl \
	  --work $(SPLIT_DIR)/power_split --timeout $(POWER_TIMEOUT) --out $(SPLIT_DIR)/power_split.txt

# The sign-off report's cell figures are compared where the report has them.
CELL_ORIGIN_DEF     ?= $(LEVEL_DIR)/$(DESIGN).def
CELL_ORIGIN_SYNTH   ?= $(BUILD)/synth/$(DESIGN).v
CELL_ORIGIN_SIGNOFF ?= $(wildcard $(SIGNOFF_OUT)/report.json)
CELL_ORIGIN_ARGS = $(if $(ECO),--spares-used $(ECO_DIR)/spares_used.txt) \
	$(if $(CELL_ORIGIN_SIGNOFF),--signoff $(CELL_ORIGIN_SIGNOFF))
cell-origin:
	mkdir -p $(SPLIT_DIR)
	python3 flow/common/cell_origin.py --design $(LEVEL_NAME)$(if $(ECO),-$(ECO)) --def $(CELL_ORIGIN_DEF) \
	  --synth $(CELL_ORIGIN_SYNTH) --lef $(CHECK_CELL_LEFS) $(MACRO_LEFS) $(CELL_ORIGIN_ARGS) \
	  --out $(SPLIT_DIR)/cell_origin.txt

# Both scripts on hand-written cases: each good case passes, each broken one must fail
# with exit 1. A power case is the base sign-off folder with the case's files laid over it.
SPLIT_CASES  = tests/cases/power_split
ORIGIN_CASES = tests/cases/cell_origin
CASES_OUT   ?= build/power_split_cases
expect_failure = status=0; $(1) > $(CASES_OUT)/$(2).log 2>&1 || status=$$?; \
	test $$status -eq 1 || { echo "$(2): ended with status $$status, not 1"; cat $(CASES_OUT)/$(2).log; exit 1; }; \
	echo "$(2) fails as it should: $$(tail -n 1 $(CASES_OUT)/$(2).log)"
split_case = mkdir -p $(CASES_OUT)/$(1) && cp -r $(SPLIT_CASES)/base $(CASES_OUT)/$(1)/signoff && \
	$(if $(wildcard $(SPLIT_CASES)/$(1)/*),cp -r $(SPLIT_CASES)/$(1)/. $(CASES_OUT)/$(1)/signoff/ &&) \
	python3 flow/common/power_split.py --design $(1) --top split_case --signoff $(CASES_OUT)/$(1)/signoff \
	  --config $(SPLIT_CASES)/case.toml --libs $(call kit_libs,TT,RVT) $(KIT_LIBS)/fakeram_256x64.lib \
	  --clock-ports clk $(2) --session "$(LAYOUT_EXE) -no_init -threads 1 -exit {script}" \
	  --script flow/common/power_split.tcl --work $(CASES_OUT)/$(1)/work
origin_case = python3 flow/common/cell_origin.py --design $(1) --def $(ORIGIN_CASES)/$(1).def \
	--synth $(ORIGIN_CASES)/synth.v --lef $(ORIGIN_CASES)/cells.lef $(2)

check-power-split-cases:
	rm -rf $(CASES_OUT)
	mkdir -p $(CASES_OUT)
	$(call split_case,base,--sram-cells fakeram_256x64)
	$(call expect_failure,$(call split_case,no_totals,--sram-cells fakeram_256x64),split_no_totals)
	$(call expect_failure,$(call split_case,unread_line,--sram-cells fakeram_256x64),split_unread_line)
	$(call expect_failure,$(call split_case,missed_total,--sram-cells fakeram_256x64),split_missed_total)
	$(call expect_failure,$(call split_case,stray_instance,--sram-cells fakeram_256x64),split_stray_instance)
	$(call expect_failure,$(call split_case,undeclared_macro),split_undeclared_macro)
	$(call origin_case,good)
	$(call origin_case,renamed_spare,--spares-used $(ORIGIN_CASES)/spares_used.txt)
	$(call expect_failure,$(call origin_case,renamed_spare),origin_unlisted_spare)
	$(call expect_failure,$(call origin_case,unknown_cell),origin_unknown_cell)
	$(call expect_failure,$(call origin_case,no_components),origin_no_components)
