# ECO 1: the patched bench against the release RTL, and mutants of the patched RTL

ECO1_RULE = not 0 while out_valid is low
ECO1_TEST_RUN ?= test=reset_core
ECO1_RELEASE_RTL ?= $(RTL_FILES)
ECO1_MUTANTS ?= $(sort $(wildcard eco/eco1_mutants/*.patch))

ECO1_TEST_SIM = $(MAKE) --no-print-directory -f tools/sim.mk SIM_BENCH="$(ECO1_BENCH)" BENCH_RUNS=$(ECO1_TEST_RUN)

.PHONY: eco1-bench-unpatched eco1-mutants

# The bench must fail on the release RTL, and on the ECO 1 rule alone. The folder is
# built afresh every time, because the binary's rule would not see a change of RTL list.
eco1-bench-unpatched: $(ECO1_SRC)/.done
	@folder=$(ECO1_DIR)/unpatched; run=$(ECO1_TEST_RUN); log=$$folder/verilator/$${run//[=,]/_}.log; \
	rm -rf $$folder; mkdir -p $$folder; \
	$(ECO1_TEST_SIM) SIM_BUILD=$$folder SIM_RTL="$(ECO1_RELEASE_RTL)" bench-verilator > $$folder/make.log 2>&1 \
	  && status=0 || status=$$?; \
	grep -E '^(pass|FAIL) |^all runs' $$folder/make.log || true; \
	line=$$(grep -m1 '^BENCH FAIL' $$log 2>/dev/null || true); \
	if [ $$status -eq 0 ]; then \
	  echo "eco1-bench-unpatched: the patched bench passed on the release RTL"; exit 1; \
	elif [[ "$$line" != *'$(ECO1_RULE)'* ]]; then \
	  echo "eco1-bench-unpatched: the bench did not fail on the ECO 1 rule: $${line:-no BENCH FAIL line, see $$folder/make.log}"; \
	  exit 1; \
	fi; \
	echo "eco1-bench-unpatched: failed as it must: $$line"

# Each mutant is a patch on the patched copy, built in a folder of its own, and must be
# killed by the ECO 1 rule. A build error or another failure does not count as a kill.
eco1-mutants: $(ECO1_SRC)/.done
	@run=$(ECO1_TEST_RUN); killed=0; count=0; \
	for mutant in $(ECO1_MUTANTS); do \
	  name=$$(basename $$mutant .patch); folder=$(ECO1_DIR)/mutants/$$name; count=$$((count + 1)); \
	  rm -rf $$folder; mkdir -p $$folder; cp -r $(ECO1_SRC)/rtl $$folder/; \
	  patch -p1 -F0 -N -s --no-backup-if-mismatch -r - -d $$folder < $$mutant \
	    || { echo "eco1-mutants: $$mutant does not apply to the patched RTL"; exit 1; }; \
	  $(ECO1_TEST_SIM) SIM_BUILD=$$folder/sim SIM_RTL="$(patsubst $(ECO1_SRC)/%,$$folder/%,$(ECO1_RTL))" \
	    bench-verilator > $$folder/make.log 2>&1 && status=0 || status=$$?; \
	  line=$$(grep -m1 '^BENCH FAIL' $$folder/sim/verilator/$${run//[=,]/_}.log 2>/dev/null || true); \
	  if [ $$status -eq 0 ]; then \
	    echo "not killed $$name: the bench passed"; \
	  elif [[ "$$line" == *'$(ECO1_RULE)'* ]]; then \
	    killed=$$((killed + 1)); echo "killed     $$name: $$line"; \
	  else \
	    echo "not killed $$name: $${line:-no BENCH FAIL line, see $$folder/make.log}"; \
	  fi; \
	done; \
	echo "eco1-mutants: $$killed of $$count killed by +$${run//,/ +}"; \
	[ $$count -gt 0 ] && [ $$killed -eq $$count ]
