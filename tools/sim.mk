# Simulation of the testbench, the model's self-test and the four-state reset check
#
# For the Makefile to include, or to run alone: make -f tools/sim.mk sim-all

SHELL = /bin/bash
SIM_BUILD ?= build/sim
SIM_PYTHON ?= python3
SIM_JOBS ?= 8
SIM_SEEDS ?= 1 2 3

SIM_RTL ?= rtl/rre_pkg.sv $(filter-out rtl/rre_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MACROS = tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv
SIM_CELLS = tb/cells/ICGx1_ASAP7_75t_L.sv
SIM_BENCH = tb/rre_ref_pkg.sv tb/rre_stim_pkg.sv tb/rre_tb.sv
SIM_FILES = $(SIM_RTL) $(SIM_MACROS) $(SIM_CELLS) $(SIM_BENCH)
SIM_DATA = $(wildcard tests/cases/*.hex)

# one word a run: commas stand for the spaces between plusargs
BENCH_RUNS ?= test=workload test=orders test=extremes test=errors test=stalls test=odd_lengths test=gaps \
  test=reset_core test=reset_host test=reset_both test=random,seed=1 test=random,seed=2 test=limit test=zero_tag
LANES_RUNS ?= test=workload test=random,seed=3
START_RUNS ?= test=reset_both test=workload

# the core clock's period goes last, as sign-off adds it
BENCH_PERIOD = +period_ns=1

VERILATOR_BENCH = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(SIM_JOBS)
POPPY_BENCH = poppy sim --timescale 1ns/1ps

# A run passes when its last line of its own is BENCH PASS and nothing failed. The lines
# that start with "- " are the simulator's closing report, which follows $$finish.
# $(call bench_runs,runs,folder,command)
define bench_runs
	@mkdir -p $(2); failed=0; total_start=$$(date +%s.%N); \
	for run in $(1); do \
	  args="+$${run//,/ +}"; log=$(2)/$${run//[=,]/_}.log; start=$$(date +%s.%N); \
	  $(3) $$args $(BENCH_PERIOD) > $$log 2>&1 && status=0 || status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-6s %-28s %7.2f s  %s\n' $$verdict "$$args" $$seconds "$$(grep -m1 -E '^(FIGURE|BENCH FAIL)' $$log)"; \
	done; \
	printf 'all runs %.2f s, %d failed, logs in %s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc) $$failed $(2); \
	[ $$failed -eq 0 ]
endef

.PHONY: sim-all bench-verilator bench-limit bench-poppy bench-lanes bench-random-start xcheck model-test cases

sim-all: model-test bench-verilator bench-poppy bench-lanes bench-random-start xcheck bench-rules bench-rules-verilator

# the reference model against exact arithmetic, and the vector files against the model
model-test:
	$(SIM_PYTHON) tests/test_model.py

cases:
	$(SIM_PYTHON) model/gen_cases.py

# every bench run in Verilator
$(SIM_BUILD)/verilator/rre_tb: $(SIM_FILES)
	@mkdir -p $(@D)
	$(VERILATOR_BENCH) --top-module rre_tb -Mdir $(@D)/obj -o ../rre_tb $(SIM_FILES) > $(@D)/build.log 2>&1 \
	  || { tail -n 20 $(@D)/build.log; exit 1; }

bench-verilator: $(SIM_BUILD)/verilator/rre_tb $(SIM_DATA)
	$(call bench_runs,$(BENCH_RUNS),$(SIM_BUILD)/verilator,$(SIM_BUILD)/verilator/rre_tb)

# the contribution limit alone, for CI: the sign-off bench takes twelve runs and has no room for it
bench-limit: $(SIM_BUILD)/verilator/rre_tb $(SIM_DATA)
	$(call bench_runs,test=limit,$(SIM_BUILD)/verilator,$(SIM_BUILD)/verilator/rre_tb)

# every bench run in Poppy, four-state
bench-poppy: $(SIM_FILES) $(SIM_DATA)
	$(call bench_runs,$(BENCH_RUNS),$(SIM_BUILD)/poppy,$(POPPY_BENCH) $(SIM_FILES) --top rre_tb --seed 1)

# other lane counts, outside sign-off; six puts 1.5 results a cycle on each pipe's skids
SIM_LANES ?= 6

$(SIM_BUILD)/lanes%/rre_tb: $(SIM_FILES)
	@mkdir -p $(@D)
	$(VERILATOR_BENCH) -DRRE_LANES=$* --top-module rre_tb -Mdir $(@D)/obj -o ../rre_tb $(SIM_FILES) \
	  > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

bench-lanes: $(foreach lanes,$(SIM_LANES),$(SIM_BUILD)/lanes$(lanes)/rre_tb)
	@failed=0; for lanes in $(SIM_LANES); do echo "LANES = $$lanes"; \
	  $(MAKE) -f tools/sim.mk --no-print-directory bench-lanes-one LANES_NOW=$$lanes || failed=1; \
	done; [ $$failed -eq 0 ]

.PHONY: bench-lanes-one
bench-lanes-one:
	$(call bench_runs,$(LANES_RUNS),$(SIM_BUILD)/lanes$(LANES_NOW),$(SIM_BUILD)/lanes$(LANES_NOW)/rre_tb)

# random start states: every register, memory and latch of the design filled at random
$(SIM_BUILD)/random_start/rre_tb: $(SIM_FILES)
	@mkdir -p $(@D)
	$(VERILATOR_BENCH) --x-initial unique --x-assign unique --top-module rre_tb -Mdir $(@D)/obj -o ../rre_tb \
	  $(SIM_FILES) > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

bench-random-start: $(SIM_BUILD)/random_start/rre_tb
	@for seed in $(SIM_SEEDS); do \
	  $(MAKE) -f tools/sim.mk --no-print-directory bench-random-start-verilator SEED=$$seed || exit 1; \
	  $(MAKE) -f tools/sim.mk --no-print-directory bench-random-start-poppy SEED=$$seed || exit 1; \
	done

.PHONY: bench-random-start-verilator bench-random-start-poppy
START_VERILATOR = $(SIM_BUILD)/random_start/rre_tb +verilator+rand+reset+2 +verilator+seed+$(SEED)
START_POPPY = $(POPPY_BENCH) --two-state=random:$(SEED) --two-state-module cyanite_rre $(SIM_FILES) --top rre_tb \
  --seed $(SEED)

bench-random-start-verilator:
	$(call bench_runs,$(START_RUNS),$(SIM_BUILD)/random_start/verilator_$(SEED),$(START_VERILATOR))

bench-random-start-poppy:
	$(call bench_runs,$(START_RUNS),$(SIM_BUILD)/random_start/poppy_$(SEED),$(START_POPPY))

# four-state from unknown: no control output is X once reset has acted
XCHECK_FILES = $(SIM_RTL) $(SIM_MACROS) $(SIM_CELLS) tb/rre_ref_pkg.sv tb/xcheck_tb.sv

# at the lane count that make was given, 4 by default
XCHECK_LANES = $(or $(LANES),4)

# The verdict is the recipe's last command: the run's status and its PASS line.
xcheck: $(XCHECK_FILES)
	@mkdir -p $(SIM_BUILD)/xcheck
	@echo "xcheck: RTL at LANES = $(XCHECK_LANES)"
	$(POPPY_BENCH) -D RRE_LANES=$(XCHECK_LANES) $(XCHECK_FILES) --top xcheck_tb > $(SIM_BUILD)/xcheck/xcheck.log 2>&1 && status=0 || status=$$?; \
	  tail -n 5 $(SIM_BUILD)/xcheck/xcheck.log; \
	  [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(SIM_BUILD)/xcheck/xcheck.log

# directed rules at both lane counts: the host data register through a host reset, and scan shift
RULES_FILES = $(SIM_RTL) $(SIM_MACROS) $(SIM_CELLS) tb/rre_ref_pkg.sv tb/rre_stim_pkg.sv tb/rre_rules_tb.sv
RULES_TESTS ?= host_reset_data scan_shift
RULES_LANES ?= 4 6
RULES_SEEDS ?= 1 2 3 4 5 6
RULES_JOBS ?= 4

# The first error ends a run, so a failed assertion is the last report in its log, and the
# bench's final block then writes the FAIL line. Assertions stay on (no --no-assert).
RULES_POPPY = $(POPPY_BENCH) --threads 1 --build-threads 1 --stop-after-errors 1
RULES_VERILATOR = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(RULES_JOBS)

# A run passes when the simulator exits 0 and the log has RULES PASS and no RULES FAIL. The
# note names the first failed RTL assertion, or else the bench's FAIL line.
# $(call rules_runs,folder,command for $$lanes)
define rules_runs
	@mkdir -p $(1); failed=0; total_start=$$(date +%s.%N); \
	for lanes in $(RULES_LANES); do for test in $(RULES_TESTS); do for seed in $(RULES_SEEDS); do \
	  log=$(1)/$${test}_lanes$${lanes}_seed$${seed}.log; start=$$(date +%s.%N); \
	  $(2) +test=$$test +seed=$$seed > $$log 2>&1 && status=0 || status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); note=""; \
	  if [ $$status -eq 0 ] && grep -q '^RULES PASS' $$log && ! grep -q 'RULES FAIL' $$log; then verdict=pass; else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	    note=$$(grep -m1 -A1 'ProcAssertFail' $$log | sed -n 's/.*Scope: /assertion /p'); \
	    [ -n "$$note" ] || note=$$(grep -m1 -o 'Assertion failed in rre_rules_tb\.dut\.[^:]*' $$log); \
	    [ -n "$$note" ] || note=$$(grep -m1 '^RULES FAIL' $$log | cut -c1-150); \
	    [ -n "$$note" ] || note="exit status $$status and no verdict line"; \
	  fi; \
	  printf '%-6s %-16s LANES=%s seed=%-3s %6.2f s  %s\n' $$verdict $$test $$lanes $$seed $$seconds "$$note"; \
	done; done; done; \
	printf 'all runs %.2f s, %d failed, logs in %s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc) $$failed $(1); \
	[ $$failed -eq 0 ]
endef

.PHONY: bench-rules bench-rules-verilator

# four-state
bench-rules: $(RULES_FILES)
	$(call rules_runs,$(SIM_BUILD)/rules,$(RULES_POPPY) -D RRE_LANES=$$lanes $(RULES_FILES) --top rre_rules_tb --seed $$seed)

# the same runs in Verilator with its assertions on
$(SIM_BUILD)/rules/verilator_lanes%/rre_rules_tb: $(RULES_FILES)
	@mkdir -p $(@D)
	$(RULES_VERILATOR) -DRRE_LANES=$* --top-module rre_rules_tb -Mdir $(@D)/obj -o ../rre_rules_tb $(RULES_FILES) \
	  > $(@D)/build.log 2>&1 || { tail -n 20 $(@D)/build.log; exit 1; }

bench-rules-verilator: $(foreach lanes,$(RULES_LANES),$(SIM_BUILD)/rules/verilator_lanes$(lanes)/rre_rules_tb)
	$(call rules_runs,$(SIM_BUILD)/rules/verilator,$(SIM_BUILD)/rules/verilator_lanes$$lanes/rre_rules_tb)
