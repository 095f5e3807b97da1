# Layout comparisons for a metal-only change of a frozen release
#
#   make check-base                   the built levels against the release's fingerprint
#   make check-change                 the built change of the top against release 1.2's fingerprint
#   make check-fingerprint-cases      the fingerprint on its hand-written cases
#   make compare-masks BEFORE_GDS=A.gds AFTER_GDS=B.gds OUT=DIR
#   make drc-windows DRC_DEF=final.def DRC_NETS=nets.txt OUT=DIR
#   make test-layout-compare
#
# Bad inputs, each of which must fail:
#   make compare-masks BEFORE_GDS=tests/cases/masks_base.txt AFTER_GDS=tests/cases/masks_gate_moved.txt OUT=/tmp/masks
#   make drc-windows DRC_SIGNOFF=tests/cases/drc_windows_no_note DRC_DEF=tests/cases/drc_windows.def \
#     DRC_NETS=tests/cases/drc_windows_nets.txt OUT=/tmp/windows

LAYOUT_COMPARE_PYTHON  ?= $(or $(PYTHON_EXE),python3)
LAYOUT_COMPARE_THREADS ?= 4

# Frozen base
BASE_FINGERPRINT ?= eco/release-1.1.fingerprint.json
BUILD_ROOT       ?= build
BASE_DEFS         = $(BUILD_ROOT)/rir_tile/rir_tile.def $(BUILD_ROOT)/rir_top/rir_top.def

.PHONY: check-base check-change check-fingerprint-cases compare-masks drc-windows test-layout-compare

check-base:
	python3 scripts/layout_fingerprint.py --check $(BASE_FINGERPRINT) $(BASE_DEFS)

# Released changes: the top of release 1.2 is release 1.1's top with saturated applied, and
# release 1.5's is release 1.2's with reset-repair applied, so each rebuilt change must give
# the final DEF of its release run, item for item. Release 1.2's fingerprint fails on a layout
# of an earlier attempt of its change, whose clamp flags hang on other clock leaves
# (runs/eco/change_check.txt).
CHANGE_NAME                   ?= reset-repair
CHANGE_FINGERPRINT_saturated    = eco/release-1.2.fingerprint.json
CHANGE_FINGERPRINT_reset-repair = eco/release-1.5.fingerprint.json
CHANGE_FINGERPRINT            ?= $(CHANGE_FINGERPRINT_$(CHANGE_NAME))
CHANGE_DEFS         = $(BUILD_ROOT)/rir_top/eco/$(CHANGE_NAME)/rir_top.def

check-change:
	python3 scripts/layout_fingerprint.py --check $(CHANGE_FINGERPRINT) $(CHANGE_DEFS)

# The moved case must fail with exit 1 and name its cell; any other failure is an error.
check-fingerprint-cases:
	reference=$$(mktemp --suffix .json); trap 'rm -f $$reference' EXIT; \
	python3 scripts/layout_fingerprint.py tests/cases/fingerprint_base.def --write $$reference; \
	python3 scripts/layout_fingerprint.py --check $$reference tests/cases/fingerprint_base.def; \
	status=0; python3 scripts/layout_fingerprint.py --check $$reference tests/cases/fingerprint_moved.def \
	  > $$reference.out || status=$$?; \
	cat $$reference.out; rm -f $$reference.out; \
	test $$status -eq 1 || { echo "fingerprint: the moved case ended with status $$status, not 1"; exit 1; }; \
	echo "fingerprint cases: the same file passes and the moved cell fails"

# Mask layers of two GDS files
BEFORE_GDS ?=
AFTER_GDS  ?=
OUT        ?= $(BUILD_ROOT)/layout_compare

compare-masks:
	@test -n "$(BEFORE_GDS)" -a -n "$(AFTER_GDS)" || { echo "compare-masks: give BEFORE_GDS and AFTER_GDS"; exit 1; }
	mkdir -p $(OUT)
	$(LAYOUT_COMPARE_PYTHON) scripts/gds_layer_diff.py $(BEFORE_GDS) $(AFTER_GDS) --json $(OUT)/masks.json \
	  --threads $(LAYOUT_COMPARE_THREADS) | tee $(OUT)/masks.txt

# Windows of the sign-off's DRC sample under a change's rerouted nets
DRC_SIGNOFF ?= $(BUILD_ROOT)/signoff/rir_top
DRC_DEF     ?=
DRC_NETS    ?=

drc-windows:
	@test -n "$(DRC_DEF)" -a -n "$(DRC_NETS)" || { echo "drc-windows: give DRC_DEF and DRC_NETS"; exit 1; }
	mkdir -p $(OUT)
	$(LAYOUT_COMPARE_PYTHON) scripts/drc_windows.py --signoff $(DRC_SIGNOFF) --def $(DRC_DEF) --nets $(DRC_NETS) \
	  --json $(OUT)/windows.json --threads $(LAYOUT_COMPARE_THREADS) | tee $(OUT)/windows.txt

test-layout-compare:
	$(LAYOUT_COMPARE_PYTHON) -m unittest scripts/test_layout_compare.py
