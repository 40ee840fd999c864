# Mutants of the zero-tag rule (a CONFIG with tag 0 is rejected with code 0x07). Sign-off
# draws its own mutants at random over the whole design, so these eleven are run in
# addition: each one breaks the rule in one way, is built in a folder of its own, and must
# be killed by the bench's check of that rule. A build error, a patch that does not apply or
# a failure of another kind is no kill.
#
# They run at each lane count of RULE_LANES (4, the block's, and 6, the derivative's), with
# RTL and bench built with that RRE_LANES; `make rule-mutants RULE_LANES=6` runs one count.
# At each count the unmutated RTL must pass the run first, or no mutant is judged there.

RULE_RULE = zero tag
RULE_RUN ?= test=errors
RULE_LANES ?= 4 6
RULE_MUTANTS ?= $(sort $(wildcard tests/rule_mutants/*.patch))
RULE_DIR = $(BUILD)/rule_mutants
RULE_SIM = $(MAKE) --no-print-directory -f tools/sim.mk BENCH_RUNS=$(RULE_RUN)
rule_lanes_words = $$(echo $(RULE_LANES) | sed 's/ / and /g')

.PHONY: rule-mutants rule-assertion

# The RTL's assertions are off in these runs, because zero_tag_of_header would stop
# several mutants before the bench has judged them.
rule-mutants:
	@run=$(RULE_RUN); killed=0; count=0; missed=""; \
	for lanes in $(RULE_LANES); do \
	  folder=$(RULE_DIR)/l$$lanes/clean; rm -rf $$folder; mkdir -p $$folder; \
	  $(RULE_SIM) SIM_BUILD=$$folder/sim VERILATOR_BENCH="$(VERILATOR_BENCH) --no-assert -DRRE_LANES=$$lanes" \
	    bench-verilator > $$folder/make.log 2>&1 \
	    || { echo "rule-mutants: the unmutated RTL fails +$${run//,/ +} at LANES = $$lanes, see $$folder/make.log"; exit 1; }; \
	  echo "LANES = $$lanes: the unmutated RTL passes +$${run//,/ +}"; \
	  for mutant in $(RULE_MUTANTS); do \
	    name=$$(basename $$mutant .patch); folder=$(RULE_DIR)/l$$lanes/$$name; count=$$((count + 1)); \
	    rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/; \
	    patch -p1 -F0 -N -s --no-backup-if-mismatch -r - -d $$folder < $$mutant \
	      || { echo "rule-mutants: $$mutant does not apply to rtl/"; exit 1; }; \
	    $(RULE_SIM) SIM_BUILD=$$folder/sim SIM_RTL="$(addprefix $$folder/,$(RTL_FILES))" \
	      VERILATOR_BENCH="$(VERILATOR_BENCH) --no-assert -DRRE_LANES=$$lanes" \
	      bench-verilator > $$folder/make.log 2>&1 && status=0 || status=$$?; \
	    line=$$(grep -m1 '^BENCH FAIL' $$folder/sim/verilator/$${run//[=,]/_}.log 2>/dev/null || true); \
	    if [ $$status -eq 0 ]; then \
	      echo "not killed $$name at LANES = $$lanes: the bench passed"; missed="$$missed $$name@$$lanes"; \
	    elif [[ "$$line" == *'$(RULE_RULE)'* ]]; then \
	      killed=$$((killed + 1)); echo "killed     $$name at LANES = $$lanes: $$line"; \
	    else \
	      echo "not killed $$name at LANES = $$lanes: $${line:-no BENCH FAIL line, see $$folder/make.log}"; \
	      missed="$$missed $$name@$$lanes"; \
	    fi; \
	  done; \
	done; \
	echo "rule-mutants: $$killed of $$count killed by +$${run//,/ +} at LANES = $(rule_lanes_words)$${missed:+, missed:$$missed}"; \
	[ $$count -gt 0 ] && [ $$killed -eq $$count ]

# The RTL's own check of the flop that loads at every edge: the mutant whose flop lags a
# header behind must stop the bench on zero_tag_of_header, with assertions on, at each
# lane count of RULE_LANES.
RULE_LATE_MUTANT = tests/rule_mutants/flop_one_header_late.patch

rule-assertion:
	@run=$(RULE_RUN); \
	for lanes in $(RULE_LANES); do \
	  folder=$(RULE_DIR)/l$$lanes/assertion; log=$$folder/sim/verilator/$${run//[=,]/_}.log; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/; \
	  patch -p1 -F0 -N -s --no-backup-if-mismatch -r - -d $$folder < $(RULE_LATE_MUTANT) \
	    || { echo "rule-assertion: $(RULE_LATE_MUTANT) does not apply to rtl/"; exit 1; }; \
	  $(RULE_SIM) SIM_BUILD=$$folder/sim SIM_RTL="$(addprefix $$folder/,$(RTL_FILES))" \
	    VERILATOR_BENCH="$(VERILATOR_BENCH) -DRRE_LANES=$$lanes" \
	    bench-verilator > $$folder/make.log 2>&1 && status=0 || status=$$?; \
	  line=$$(grep -m1 'Assertion failed' $$log 2>/dev/null || true); \
	  if [ $$status -eq 0 ]; then \
	    echo "rule-assertion: the bench passed on the late flop at LANES = $$lanes"; exit 1; \
	  elif [[ "$$line" != *zero_tag_of_header* ]]; then \
	    echo "rule-assertion: zero_tag_of_header did not fire at LANES = $$lanes: $${line:-no assertion line, see $$log}"; \
	    exit 1; \
	  fi; \
	  echo "rule-assertion: fired as it must at LANES = $$lanes: $$line"; \
	done
