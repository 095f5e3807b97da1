# Clock insertion delay and skew of the final level against its bounds (see doc/checks.rst)
#
#   make check-clock DESIGN=rir_tile | rir_top
#   make check-clock DESIGN=rir_tile CLOCK_REPORTS=tests/cases/clock_tile_skew

CLOCK_THREADS ?= 4
CLOCK_TIMEOUT ?= 900
CLOCK_OUT      = $(BUILD)/clock
CLOCK_ODB     ?= $(BUILD)/$(DESIGN).odb
CLOCK_SPEF    ?= $(BUILD)/$(DESIGN).spef
CLOCK_SDC     ?= $(DESIGN_DIR)/func.sdc
CLOCK_BOUNDS  ?= $(DESIGN_DIR)/clock_bounds.json

# The top adds each tile's own latency from its clock pin, read from the tile's reports.
CLOCK_TILE_REPORTS ?= build/rir_tile/clock

.PHONY: check-clock
check-clock: THREADS = $(CLOCK_THREADS)
check-clock:
	mkdir -p $(CLOCK_OUT)
	python3 scripts/clock_tree_check.py --design $(DESIGN) --bounds $(CLOCK_BOUNDS) --out $(CLOCK_OUT) \
	  $(if $(CLOCK_REPORTS),--reports $(CLOCK_REPORTS),--session "$(call layout_script,{script})" \
	  --script flow/common/clock_report.tcl --odb $(CLOCK_ODB) --spef $(CLOCK_SPEF) --sdc $(CLOCK_SDC) \
	  --slow-libs $(SLOW_LIBS) --fast-libs $(FAST_LIBS)) \
	  --sram-cells fakeram_256x64 --block rir_tile --block-reports $(CLOCK_TILE_REPORTS) \
	  --timeout $(CLOCK_TIMEOUT)
