# Inputs of the project's checks for a changed level
#
#   make check | check-scan | check-reset | check-vt | equivalence | check-clock  DESIGN=rir_top ECO=saturated
#
# A change keeps its level's placement, so the floorplan check reads the level's own
# placed DEF, and every other check reads the change's final files, RTL copy and
# constraints. These plain assignments follow the checks' own defaults on purpose.

ifneq ($(ECO),)
ECO_FINAL_DIR = $(BUILD)/eco/$(ECO)

CHECK_BUILD   = $(ECO_FINAL_DIR)/checks
CHECK_DEF     = $(ECO_FINAL_DIR)/$(DESIGN).def
CHECK_CHAINS  = $(ECO_FINAL_DIR)/scan_chains.txt
RESET_NETLIST = $(ECO_FINAL_DIR)/synth/$(DESIGN).v
DESIGN_JSON  := $(ECO_FINAL_DIR)/design.json
# The change's list of the level's sources in the copy, as its synthesis read them: the
# level's own list, without the macros' RTL, and any file that the change adds.
RTL_FILES    := $(if $(wildcard $(ECO_FINAL_DIR)/change.rtl),$(shell cat $(ECO_FINAL_DIR)/change.rtl),$(addprefix $(ECO_FINAL_DIR)/src/,$(RTL_FILES)))

SPARE_DEF    = $(ECO_FINAL_DIR)/$(DESIGN).def
SPARE_CHAINS = $(ECO_FINAL_DIR)/scan_chains.txt
SPARE_USED   = eco/$(ECO)/spares_used.txt

NETLIST      = $(ECO_FINAL_DIR)/$(DESIGN).v
# The final netlist is the level's layout netlist with the patch, not the change's synthesis,
# so that synthesis's stages are no ladder to it. Given as hints they left release 1.5's run
# inconclusive after 441 s; without them it proves in 9 s.
EQUIV_STAGES =
EQUIV_WORK   = $(ECO_FINAL_DIR)/equivalence/$(DESIGN)

CLOCK_OUT  = $(ECO_FINAL_DIR)/clock
CLOCK_ODB  = $(ECO_FINAL_DIR)/$(DESIGN).odb
CLOCK_SPEF = $(ECO_FINAL_DIR)/$(DESIGN).spef
CLOCK_SDC  = $(ECO_FINAL_DIR)/src/$(DESIGN_DIR)/func.sdc
# A change whose wiring moves a clock figure brings the level's bounds with that one re-based
# and its reason.
CLOCK_BOUNDS = $(firstword $(wildcard eco/$(ECO)/clock_bounds.json) $(DESIGN_DIR)/clock_bounds.json)

VT_REPORT_OUT = $(CHECK_BUILD)/vt_report.txt
endif

# The top's flat timing and the tile's Liberty check read the release's change of the top.
ifneq ($(RELEASE_ECO_rir_top),)
RELEASE_TOP_DIR   = build/rir_top/eco/$(RELEASE_ECO_rir_top)
FLAT_TOP_NETLIST  = $(RELEASE_TOP_DIR)/rir_top.v
FLAT_TOP_DEF      = $(RELEASE_TOP_DIR)/rir_top.def
FLAT_SDC_DIR      = $(RELEASE_TOP_DIR)/src/flow/rir_top
FLAT_OUT          = $(RELEASE_TOP_DIR)/flat
endif
