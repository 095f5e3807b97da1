# Top testbench of the released change of rir_top, built by poppy's Verilator front end with the
# flags that the sign-off gives Verilator (a tenth of Verilator's own compile time)
#
#   make race-run PERIOD=0.625 [RACE_BUILD=build/race/rir_top]

BENCH_COMPILER  ?= poppy verilate
BENCH_JOBS      ?= 4
BENCH_MODELS     = sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x64.sv
BENCH_FLAGS      = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                   -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
                   -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

RACE_BUILD ?= build/race/rir_top
RACE_ECO   ?= reset-repair
RACE_DIR    = $(RACE_BUILD)/eco/$(RACE_ECO)
RACE_LOG    = $(RACE_BUILD)/clear_race_$(PERIOD).log

.PHONY: race-run
race-run:
	@test -n "$(PERIOD)" || { echo "race-run: give the clk period as PERIOD=<ns>"; exit 1; }
	$(MAKE) --no-print-directory eco-source DESIGN=rir_top ECO=$(RACE_ECO) BUILD=$(RACE_BUILD)

# Bench and RTL of the patched copy, with the models of the clock gate and the SRAM
	rm -rf $(RACE_DIR)/bench
	mkdir -p $(RACE_DIR)/bench
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  $(RACE_DIR)/design.json > $(RACE_DIR)/bench/files.f
	$(BENCH_COMPILER) $(BENCH_FLAGS) -j $(BENCH_JOBS) --top-module rir_top_tb -o bench --Mdir $(RACE_DIR)/bench/obj \
	  $(addprefix $(RACE_DIR)/src/,$(BENCH_MODELS)) -f $(RACE_DIR)/bench/files.f > $(RACE_DIR)/bench/build.log 2>&1 \
	  || { tail -20 $(RACE_DIR)/bench/build.log; exit 1; }

# The run, from the copy's root as the sign-off runs a bench
	status=0; cd $(RACE_DIR)/src && $(abspath $(RACE_DIR))/bench/obj/bench +verilator+seed+1 \
	  +test=clear_race +seed=10 +period_ns=$(PERIOD) > $(abspath $(RACE_LOG)) 2>&1 || status=$$?; \
	grep 'clamps:' $(abspath $(RACE_LOG)) || true; grep 'BENCH' $(abspath $(RACE_LOG)) || true; \
	test $$status -eq 0 || { echo "race-run: the bench exited with $$status"; exit 1; }; \
	! grep -q 'BENCH FAIL' $(abspath $(RACE_LOG)) && test "$$(grep -v '^- ' $(abspath $(RACE_LOG)) | tail -n 1)" = 'BENCH PASS' \
	  || { echo "race-run: clear_race fails at $(PERIOD) ns, see $(RACE_LOG)"; exit 1; }
