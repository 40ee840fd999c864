# Mutants of the egress beat gate (release 1.3's rule, out_data and out_last 0 at every
# edge at which out_valid is low). Sign-off draws its own mutants at random over the
# whole design, so these six are run in addition: each one breaks the gate in one way,
# is built in a folder of its own, and must be killed by the bench's check of that rule.
# A build error, a patch that does not apply or a failure of another kind is no kill.
#
# They run at each lane count of GATE_LANES (4, the block's, and 6, the derivative's), with
# RTL and bench built with that RRE_LANES; `make gate-mutants GATE_LANES=6` runs one count.
# At each count the unmutated RTL must pass the run first, or no mutant is judged there.

GATE_RULE = not 0 while out_valid is low
# gaps holds out_valid low between beats, but the gate on port_valid survives it, since
# port_valid falls only with a reset: the run with a core reset kills all six.
GATE_RUN ?= test=reset_core
GATE_LANES ?= 4 6
GATE_MUTANTS ?= $(sort $(wildcard tests/gate_mutants/*.patch))
GATE_DIR = $(BUILD)/gate_mutants
GATE_SIM = $(MAKE) --no-print-directory -f tools/sim.mk BENCH_RUNS=$(GATE_RUN)

.PHONY: gate-mutants

gate-mutants:
	@run=$(GATE_RUN); killed=0; count=0; \
	for lanes in $(GATE_LANES); do \
	  folder=$(GATE_DIR)/l$$lanes/clean; rm -rf $$folder; mkdir -p $$folder; \
	  $(GATE_SIM) SIM_BUILD=$$folder/sim VERILATOR_BENCH="$(VERILATOR_BENCH) -DRRE_LANES=$$lanes" \
	    bench-verilator > $$folder/make.log 2>&1 \
	    || { echo "gate-mutants: the unmutated RTL fails +$${run//,/ +} at LANES = $$lanes, see $$folder/make.log"; exit 1; }; \
	  echo "LANES = $$lanes: the unmutated RTL passes +$${run//,/ +}"; \
	  for mutant in $(GATE_MUTANTS); do \
	    name=$$(basename $$mutant .patch); folder=$(GATE_DIR)/l$$lanes/$$name; count=$$((count + 1)); \
	    rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/; \
	    patch -p1 -F0 -N -s --no-backup-if-mismatch -r - -d $$folder < $$mutant \
	      || { echo "gate-mutants: $$mutant does not apply to rtl/"; exit 1; }; \
	    $(GATE_SIM) SIM_BUILD=$$folder/sim SIM_RTL="$(addprefix $$folder/,$(RTL_FILES))" \
	      VERILATOR_BENCH="$(VERILATOR_BENCH) -DRRE_LANES=$$lanes" \
	      bench-verilator > $$folder/make.log 2>&1 && status=0 || status=$$?; \
	    line=$$(grep -m1 '^BENCH FAIL' $$folder/sim/verilator/$${run//[=,]/_}.log 2>/dev/null || true); \
	    if [ $$status -eq 0 ]; then \
	      echo "not killed $$name at LANES = $$lanes: the bench passed"; \
	    elif [[ "$$line" == *'$(GATE_RULE)'* ]]; then \
	      killed=$$((killed + 1)); echo "killed     $$name at LANES = $$lanes: $$line"; \
	    else \
	      echo "not killed $$name at LANES = $$lanes: $${line:-no BENCH FAIL line, see $$folder/make.log}"; \
	    fi; \
	  done; \
	done; \
	echo "gate-mutants: $$killed of $$count killed by +$${run//,/ +} at LANES = $$(echo $(GATE_LANES) | sed 's/ / and /g')"; \
	[ $$count -gt 0 ] && [ $$killed -eq $$count ]
