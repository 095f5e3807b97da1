# Parasitics and timing views of record
#
#   make record DESIGN=rir_tile | DESIGN=rir_top | DESIGN=rir_top ECO=saturated
#
# A level without a threshold stage keeps the router's own extraction as its SPEF, and the
# top is laid out on the tile views written from it, so the released layouts rebuild
# exactly. The router's extraction reads some of the top's worst ends 5 to 8 ps better than
# sign-off's and others up to 21 ps worse (run record grade-1600 003), so the hand-off, the
# top's sign-off and the Liberty check take a second extraction, made as sign-off makes it,
# and views written from that, one corner a session. A grade level with the threshold stage
# already takes that extraction as its own SPEF and needs no record.

ifeq ($(VT_SWAP_BACK),)

RECORD_FILES = flow/common/record.mk flow/common/final_report.tcl flow/common/port_paths.tcl \
               flow/common/wire_rc.tcl flow/common/write_views.tcl

# The top's record reads the tile's views of record in place of the build's.
TILE_RECORD_VIEWS ?= build/rir_tile/record/views
record_libs = $(if $(TILE_VIEWS),$(subst $(TILE_VIEWS)/,$(TILE_RECORD_VIEWS)/,$(1)),$(1))
RECORD_TILE_LIBS = $(if $(TILE_VIEWS),$(foreach corner,ss tt ff,$(TILE_RECORD_VIEWS)/rir_tile_$(corner).lib))
record_corner_libs = $(call record_libs,$(call corner_libs,$(1)))

# $(1) level folder, $(2) constraints, $(3) side, $(4) libraries
# The extraction runs in openroad, as the final report after a threshold stage does (see
# the team tools' notes): the router's own extraction differs from sign-off's.
record_session = LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" DEF=$(1)/$(DESIGN).def SDC=$(2) \
	SIDE=$(3) LIBS="$(4)" REPORT=$(1)/record/$(3).rpt PORT_REPORT=$(1)/record/ports_$(3).rpt \
	openroad -no_init -threads $(THREADS) -exit flow/common/final_report.tcl > $(1)/record/$(3).log 2>&1

# $(1) level folder, $(2) constraints, $(3) routed DEF for the abstract's reserved tracks
# The abstract does not depend on the parasitics, so the record's LEF must equal the build's.
record_recipe = \
	for lib in $(RECORD_TILE_LIBS); do test -s $$lib || { echo "record: tile view $$lib is missing"; exit 1; }; done; \
	rm -rf $(1)/record && mkdir -p $(1)/record/views && \
	$(call record_session,$(1),$(2),max,$(call record_libs,$(SLOW_LIBS))) && \
	$(call record_session,$(1),$(2),min,$(call record_libs,$(FAST_LIBS))) && \
	cmp -s <(grep -v '^\*DATE' $(1)/record/max.rpt.spef) <(grep -v '^\*DATE' $(1)/record/min.rpt.spef) && \
	mv $(1)/record/max.rpt.spef $(1)/record/$(DESIGN).spef && rm $(1)/record/min.rpt.spef && \
	grep -v '^set_driving_cell' $(1)/$(DESIGN).sdc > $(1)/record/views/view.sdc && \
	$(foreach corner,slow typical fast,\
	  ODB=$(1)/$(DESIGN).odb SPEF=$(1)/record/$(DESIGN).spef DESIGN=$(DESIGN) VIEWS=$(1)/record/views \
	  CORNER=$(corner) SDC=$(1)/record/views/view.sdc LIBS="$(call record_corner_libs,$(corner))" \
	  $(call layout_script,flow/common/write_views.tcl) > $(1)/record/views/$(corner).log 2>&1 &&) \
	$(if $(views_post),$(call views_post,$(1)/record/views,$(3)) &&) \
	{ cmp $(1)/views/$(DESIGN).lef $(1)/record/views/$(DESIGN).lef \
	  || { echo "record: the abstract differs from the build's"; exit 1; }; } && \
	cat $(1)/record/max.rpt $(1)/record/min.rpt

$(eval $(call stage_hash,record,$(RECORD_FILES) $(TOOL_FILES) $(RECORD_TILE_LIBS),$(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)))

$(STAMPS)/record.done: $(STAMPS)/record.hash $(STAMPS)/final.done $(STAMPS)/views.done
	$(call record_recipe,$(BUILD),$(SDC),$(BUILD)/routed.def)
	touch $@

# A change's record is written with the change, which always starts afresh.
.PHONY: record
ifeq ($(ECO),)
record: $(STAMPS)/record.done
else
record: eco-check-name
	$(call record_recipe,$(ECO_DIR),$(ECO_SDC),$(ECO_DIR)/$(DESIGN).def)
endif

endif
