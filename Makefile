# Massasauga-RCE build and sign-off

SHELL := /bin/bash
BUILD := build
THREADS ?= 4
export TMPDIR ?= /tmp

RTL_FILES := $(wildcard rtl/common/*.sv) $(wildcard rtl/tile/*.sv) $(wildcard rtl/top/*.sv)
TB_FILES := tb/rce_model_pkg.sv tb/rce_engine_tb.sv
TESTS ?= workload workload_high latency collide core_reset fab_reset both_reset ahb limits nomatch random
SEED ?= 1

.PHONY: all lint sim model ci signoff

all: sim

# RTL lint and the project's own bench runs
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module rce_engine sim/lint_waivers.vlt sim/asap7_icg.v $(RTL_FILES)

$(BUILD)/sim/Vrce_engine_tb: $(RTL_FILES) $(TB_FILES) sim/asap7_icg.v
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY --timescale 1ns/1ps --top-module rce_engine_tb --Mdir $(BUILD)/sim -o Vrce_engine_tb \
	  sim/asap7_icg.v $(RTL_FILES) $(TB_FILES)

# Every run ends on BENCH PASS or BENCH FAIL; the random run goes once for each seed of RANDOM_SEEDS.
RANDOM_SEEDS ?= 1 2

sim: $(BUILD)/sim/Vrce_engine_tb
	@status=0; \
	for test in $(TESTS); do \
	  for seed in $$( [ $$test = random ] && echo $(RANDOM_SEEDS) || echo $(SEED) ); do \
	    log=$(BUILD)/sim/$$test-$$seed.log; \
	    $(BUILD)/sim/Vrce_engine_tb +test=$$test +seed=$$seed +period_ns=0.888 > $$log 2>&1; \
	    result=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); \
	    printf '%-14s %-4s %s\n' $$test $$seed "$${result:-BENCH FAIL (no verdict)}"; \
	    [ "$$result" = "BENCH PASS" ] || status=1; \
	  done; \
	done; \
	exit $$status

# protocol models (rumur), outside CI
model:
	$(MAKE) -C model

-include flow/flow.mk
-include flow/views.mk
-include $(sort $(wildcard checks/*.mk))

# The checks of every landing (CI): sign-off's function checks, the tile through global placement, the
# floorplan and scan targets, and the early constraint checks of both levels
ci:
	checks/run_ci.sh

# Full sign-off: both levels rebuilt to GDS, the sign-off command on both, and the project's own checks
signoff:
	checks/run_signoff.sh
