# Speed grades: the same levels built from a patched copy of the project (grades/NAME)
#
#   make grade-source GRADE=1600                  the grade's copy in build/grade-1600/src
#   make grade GRADE=1600 DESIGN=rir_tile         the level through to views and picture,
#                                                 built in build/rir_tile_1600
#   make grade GRADE=1600 DESIGN=rir_top GRADE_TARGETS=grt   up to one stage
#   make grade-run GRADE=1600 DESIGN=rir_top GRADE_TARGETS="check-vt"   any target in the copy
#   make grade-run GRADE=1600 GRADE_TARGETS="handoff RUN=release-5"     the grade's hand-off
#
# The grade's copy holds the released changes that it carries and its own patches, so
# the 1.475 GHz levels and their settings stay as they are. The copy's top is built on the
# grade's own tile.

GRADE         ?=
GRADE_DIR      = grades/$(GRADE)
GRADE_BUILD    = build/grade-$(GRADE)
GRADE_SRC      = $(GRADE_BUILD)/src
GRADE_LEVEL    = $(DESIGN)_$(GRADE)
GRADE_TARGETS ?= final views picture picture-vt
# The copy's build folder links each level to the grade's own (build/rir_tile_1600 for
# build/rir_tile), so its top finds the grade's tile. The grade carries the released change
# in its sources, so the copy applies none.
GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_SRC) DESIGN=$(DESIGN) GRADE= RELEASE_ECO_rir_top= \
             THREADS=$(THREADS) HANDOFF_REPOSITORY=$(CURDIR)

.PHONY: grade-check-name grade-source grade grade-run
grade-check-name:
	@test -n "$(GRADE)" || { echo "grade: give GRADE=NAME (grades/NAME)"; exit 1; }
	@test -d $(GRADE_DIR) || { echo "grade: no grade folder $(GRADE_DIR)"; exit 1; }

grade-source: grade-check-name
	python3 scripts/grade_source.py --grade $(GRADE_DIR) --out $(GRADE_BUILD)

grade: grade-source
	$(GRADE_MAKE) $(GRADE_TARGETS)

grade-run: grade-source
	$(GRADE_MAKE) $(GRADE_TARGETS)

# Drop-in: the grade's final layout of a level against the frozen one that it replaces
# (release 1.1's, which make check-base holds to its fingerprint): the same die, pins,
# macro places and routing blockages
DROPIN_FROZEN = build/$(DESIGN)/$(DESIGN).def
DROPIN_GRADE  = build/$(DESIGN)_$(GRADE)/$(DESIGN).def

.PHONY: check-dropin check-dropin-cases
check-dropin: grade-check-name
	python3 scripts/dropin_check.py --frozen $(DROPIN_FROZEN) --grade $(DROPIN_GRADE)

# The other cells may change; a pin moved by one site must fail with exit 1.
check-dropin-cases:
	python3 scripts/dropin_check.py --frozen tests/cases/dropin_frozen.def --grade tests/cases/dropin_cells_changed.def
	status=0; python3 scripts/dropin_check.py --frozen tests/cases/dropin_frozen.def \
	  --grade tests/cases/dropin_pin_moved.def || status=$$?; \
	test $$status -eq 1 || { echo "dropin: the moved pin ended with status $$status, not 1"; exit 1; }
