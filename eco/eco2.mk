# Metal-only trial: a CONFIG with a zero tag is rejected with code 0x07
#
# The release's RTL and testbench stay as they are. The RTL patch and the test patch are
# applied to copies under the trial's own build folder, the RTL patch to rtl/ alone and the
# test patch to tb/ alone, and a patch that no longer applies stops make. Until the test
# patch exists the copy holds the release's bench, and the rules that judge the rule fail.

METAL_TRIAL_DIR = $(BUILD)/metal_trial
METAL_TRIAL_SRC = $(METAL_TRIAL_DIR)/src
METAL_TRIAL_RTL_PATCH = eco/metal_trial_rtl.patch
METAL_TRIAL_TEST_PATCH = eco/metal_trial_test.patch
METAL_TRIAL_TEST_PATCHES = $(wildcard $(METAL_TRIAL_TEST_PATCH))

METAL_TRIAL_RTL = $(METAL_TRIAL_SRC)/rtl/rre_pkg.sv \
  $(filter-out $(METAL_TRIAL_SRC)/rtl/rre_pkg.sv,$(addprefix $(METAL_TRIAL_SRC)/,$(sort $(wildcard rtl/*.sv))))
METAL_TRIAL_BENCH = $(METAL_TRIAL_SRC)/tb/rre_ref_pkg.sv $(METAL_TRIAL_SRC)/tb/rre_stim_pkg.sv $(METAL_TRIAL_SRC)/tb/rre_tb.sv
METAL_TRIAL_XCHECK = $(METAL_TRIAL_SRC)/tb/xcheck_tb.sv

METAL_TRIAL_RTL_STAMP := $(call stamp,metal_trial_rtl,$(sort $(wildcard rtl/*.sv)) $(METAL_TRIAL_RTL_PATCH),metal_trial)
METAL_TRIAL_TB_STAMP := $(call stamp,metal_trial_tb,$(sort $(wildcard tb/*.sv tb/cells/* tb/macros/*)) \
  $(METAL_TRIAL_TEST_PATCHES),metal_trial $(METAL_TRIAL_TEST_PATCHES))

.PHONY: metal-trial-sources metal-trial-bench metal-trial-xcheck

metal-trial-sources: $(METAL_TRIAL_SRC)/rtl/.done $(METAL_TRIAL_SRC)/tb/.done

# $(call metal_trial_apply,folder to copy,patches): the copy is made beside its place and moved
# in only when every patch changes a file and applies exactly, with no fuzz.
define metal_trial_apply
	rm -rf $(METAL_TRIAL_SRC)/$(1).new
	mkdir -p $(METAL_TRIAL_SRC)/$(1).new
	cp -r $(1) $(METAL_TRIAL_SRC)/$(1).new/
	for patch in $(2); do \
	  grep -q '^+++ ' $$patch || { echo "metal-trial: $$patch changes no file"; exit 1; }; \
	  patch -p1 -F0 -N -s --no-backup-if-mismatch -r - -d $(METAL_TRIAL_SRC)/$(1).new < $$patch \
	    || { echo "metal-trial: $$patch does not apply to $(1)/ of this checkout"; exit 1; }; \
	done
	rm -rf $(METAL_TRIAL_SRC)/$(1)
	mv $(METAL_TRIAL_SRC)/$(1).new/$(1) $(METAL_TRIAL_SRC)/$(1)
	rm -rf $(METAL_TRIAL_SRC)/$(1).new
	touch $(METAL_TRIAL_SRC)/$(1)/.done
endef

$(METAL_TRIAL_SRC)/rtl/.done: $(METAL_TRIAL_RTL_STAMP)
	$(call metal_trial_apply,rtl,$(METAL_TRIAL_RTL_PATCH))

$(METAL_TRIAL_SRC)/tb/.done: $(METAL_TRIAL_TB_STAMP)
	$(call metal_trial_apply,tb,$(METAL_TRIAL_TEST_PATCHES))
	@[ -n "$(METAL_TRIAL_TEST_PATCHES)" ] || echo "metal-trial: $(METAL_TRIAL_TEST_PATCH) is not there, so tb/ is the release's"

$(METAL_TRIAL_RTL): $(METAL_TRIAL_SRC)/rtl/.done ;
$(METAL_TRIAL_BENCH) $(METAL_TRIAL_XCHECK): $(METAL_TRIAL_SRC)/tb/.done ;

# bench in both simulators, four-state check
METAL_TRIAL_SIM = $(MAKE) --no-print-directory -f tools/sim.mk SIM_BUILD=$(METAL_TRIAL_DIR)/sim SIM_RTL="$(METAL_TRIAL_RTL)" \
  SIM_BENCH="$(METAL_TRIAL_BENCH)" \
  XCHECK_FILES="$(METAL_TRIAL_RTL) $(SIM_MACROS) $(SIM_CELLS) $(METAL_TRIAL_SRC)/tb/rre_ref_pkg.sv $(METAL_TRIAL_XCHECK)"

metal-trial-bench: metal-trial-sources
	@[ -n "$(METAL_TRIAL_TEST_PATCHES)" ] || echo "metal-trial-bench: no $(METAL_TRIAL_TEST_PATCH), the release's bench runs on the patched RTL"
	$(METAL_TRIAL_SIM) bench-verilator bench-poppy

metal-trial-xcheck: metal-trial-sources
	$(METAL_TRIAL_SIM) xcheck

# synthesis of the patched RTL with the release's script and constraints
METAL_TRIAL_SYNTH_DIR = $(METAL_TRIAL_DIR)/synth
METAL_TRIAL_SYNTH_NETLIST = $(METAL_TRIAL_SYNTH_DIR)/$(TOP).v
METAL_TRIAL_SYNTH_STAMP := $(call stamp,metal_trial_synth,$(METAL_TRIAL_RTL_PATCH) $(RTL_FILES) $(SYNTH_SCRIPT) \
  $(SDC_FILES) $(SYNTH_RC),$(call SYNTH_RUN,,) $(RTL_FILES))

.PHONY: metal-trial-synth metal-trial-equiv metal-trial-cells

metal-trial-synth: $(METAL_TRIAL_SYNTH_NETLIST)

$(METAL_TRIAL_SYNTH_DIR)/.done: $(METAL_TRIAL_SYNTH_STAMP) $(METAL_TRIAL_SRC)/rtl/.done $(TECH_FILES)
	rm -rf $(METAL_TRIAL_SYNTH_DIR)/run
	mkdir -p $(METAL_TRIAL_SYNTH_DIR)/run
	printf '%s\n' $(METAL_TRIAL_RTL) > $(METAL_TRIAL_SYNTH_DIR)/rtl.f
	$(call SYNTH_RUN,$(METAL_TRIAL_SYNTH_DIR)/rtl.f,$(METAL_TRIAL_SYNTH_DIR)/run) > $(METAL_TRIAL_SYNTH_DIR)/run/synth.log 2>&1 \
	  || { tail -20 $(METAL_TRIAL_SYNTH_DIR)/run/synth.log; exit 1; }
	$(SYNTH_SUMMARY) --run $(METAL_TRIAL_SYNTH_DIR)/run --tech $(TECH) --macros $$(( 2 * $(LANES) + 2 )) \
	  --rtl $(METAL_TRIAL_RTL) > $(METAL_TRIAL_SYNTH_DIR)/run/summary.txt
	cat $(METAL_TRIAL_SYNTH_DIR)/run/summary.txt
	rm -rf $(METAL_TRIAL_SYNTH_DIR)/stages
	cp -r $(METAL_TRIAL_SYNTH_DIR)/run/stages $(METAL_TRIAL_SYNTH_DIR)/stages
	cmp -s $(METAL_TRIAL_SYNTH_DIR)/run/$(TOP).v $(METAL_TRIAL_SYNTH_NETLIST) \
	  || cp $(METAL_TRIAL_SYNTH_DIR)/run/$(TOP).v $(METAL_TRIAL_SYNTH_NETLIST)
	touch $@

$(METAL_TRIAL_SYNTH_NETLIST): $(METAL_TRIAL_SYNTH_DIR)/.done ;

# equivalence of that netlist with the patched RTL
metal-trial-equiv: $(METAL_TRIAL_DIR)/equiv/synth.pass

$(METAL_TRIAL_DIR)/equiv/synth.pass: RTL_FILES = $(METAL_TRIAL_RTL)
$(METAL_TRIAL_DIR)/equiv/synth.pass: $(METAL_TRIAL_SYNTH_NETLIST) $(TECH_LIBS_SS) tools/equiv.py
	mkdir -p $(METAL_TRIAL_DIR)/equiv/reference
	$(call SYNTH_REFERENCE,$(METAL_TRIAL_DIR)/equiv/reference/full.v,)
	$(EQUIV_JOB) --work $(METAL_TRIAL_DIR)/equiv/synth --top $(TOP) $(EQUIV_CLOCKS) $(EQUIV_LIBS) \
	  --golden $(METAL_TRIAL_DIR)/equiv/reference/full.v --findings $(METAL_TRIAL_DIR)/equiv/reference/full.findings \
	  --netlist $(METAL_TRIAL_SYNTH_NETLIST) --stages $(METAL_TRIAL_SYNTH_DIR)/stages
	touch $@

# Cells by master in the release's synthesis and the trial's, and every master whose
# count differs. Synthesis runs again over the whole block, so a difference can also lie
# outside the tracker.
metal-trial-cells: $(METAL_TRIAL_DIR)/cells.txt

$(METAL_TRIAL_DIR)/cells.txt: $(SYNTH_NETLIST) $(METAL_TRIAL_SYNTH_NETLIST)
	for netlist in release:$(SYNTH_NETLIST) trial:$(METAL_TRIAL_SYNTH_NETLIST); do \
	  awk '$$1 ~ /_ASAP7_75t_[A-Z]+$$/ && $$3 == "(" { print $$1 }' $${netlist#*:} | sort | uniq -c \
	    | awk '{ print $$2, $$1 }' > $(METAL_TRIAL_DIR)/cells_$${netlist%%:*}.txt; \
	  [ -s $(METAL_TRIAL_DIR)/cells_$${netlist%%:*}.txt ] || { echo "metal-trial-cells: no cells read from $${netlist#*:}"; exit 1; }; \
	done
	join -a 1 -a 2 -e 0 -o 0,1.2,2.2 $(METAL_TRIAL_DIR)/cells_release.txt $(METAL_TRIAL_DIR)/cells_trial.txt \
	  | awk 'BEGIN { printf "%-28s %8s %8s %6s\n", "master", "release", "trial", "change" } \
	         { release += $$2; trial += $$3 } \
	         $$2 != $$3 { printf "%-28s %8d %8d %+6d\n", $$1, $$2, $$3, $$3 - $$2 } \
	         END { printf "%-28s %8d %8d %+6d\n", "all", release, trial, trial - release }' > $@.new
	mv $@.new $@
	cat $@

# The patched bench against the release RTL, and mutants of the patched RTL

METAL_TRIAL_RULE ?= zero tag
METAL_TRIAL_TEST_RUN ?= test=errors
METAL_TRIAL_MUTANTS ?= $(sort $(wildcard eco/metal_trial_mutants/*.patch))
METAL_TRIAL_TEST_SIM = $(MAKE) --no-print-directory -f tools/sim.mk SIM_BENCH="$(METAL_TRIAL_BENCH)" \
  BENCH_RUNS=$(METAL_TRIAL_TEST_RUN)

.PHONY: metal-trial-test-patch metal-trial-bench-unpatched metal-trial-mutants metal-trial-assertion

metal-trial-test-patch:
	@[ -n "$(METAL_TRIAL_TEST_PATCHES)" ] \
	  || { echo "metal-trial: $(METAL_TRIAL_TEST_PATCH) is missing, so the bench does not know the rule"; exit 1; }

# The bench must fail on the release RTL, and on the zero tag rule. The folder is built
# afresh every time, because the binary's rule would not see a change of RTL list.
metal-trial-bench-unpatched: metal-trial-test-patch metal-trial-sources
	@folder=$(METAL_TRIAL_DIR)/unpatched; run=$(METAL_TRIAL_TEST_RUN); log=$$folder/verilator/$${run//[=,]/_}.log; \
	rm -rf $$folder; mkdir -p $$folder; \
	$(METAL_TRIAL_TEST_SIM) SIM_BUILD=$$folder SIM_RTL="$(RTL_FILES)" bench-verilator > $$folder/make.log 2>&1 \
	  && status=0 || status=$$?; \
	grep -E '^(pass|FAIL) |^all runs' $$folder/make.log || true; \
	line=$$(grep -m1 '^BENCH FAIL' $$log 2>/dev/null || true); \
	if [ $$status -eq 0 ]; then \
	  echo "metal-trial-bench-unpatched: the patched bench passed on the release RTL"; exit 1; \
	elif [[ "$$line" != *'$(METAL_TRIAL_RULE)'* ]]; then \
	  echo "metal-trial-bench-unpatched: the bench did not fail on the zero tag rule: $${line:-no BENCH FAIL line, see $$folder/make.log}"; \
	  exit 1; \
	fi; \
	echo "metal-trial-bench-unpatched: failed as it must: $$line"

# Each mutant is a patch on the patched RTL, built in a folder of its own, and must be killed
# by the bench on the zero tag rule. The RTL's assertions are off in these runs, because
# zero_tag_of_header would stop several mutants before the bench has judged them. A build
# error or a failure of another kind is no kill.
metal-trial-mutants: metal-trial-test-patch metal-trial-sources
	@run=$(METAL_TRIAL_TEST_RUN); killed=0; count=0; missed=""; \
	for mutant in $(METAL_TRIAL_MUTANTS); do \
	  name=$$(basename $$mutant .patch); folder=$(METAL_TRIAL_DIR)/mutants/$$name; count=$$((count + 1)); \
	  rm -rf $$folder; mkdir -p $$folder; cp -r $(METAL_TRIAL_SRC)/rtl $$folder/; \
	  patch -p1 -F0 -N -s --no-backup-if-mismatch -r - -d $$folder < $$mutant \
	    || { echo "metal-trial-mutants: $$mutant does not apply to the patched RTL"; exit 1; }; \
	  $(METAL_TRIAL_TEST_SIM) SIM_BUILD=$$folder/sim SIM_RTL="$(patsubst $(METAL_TRIAL_SRC)/%,$$folder/%,$(METAL_TRIAL_RTL))" \
	    VERILATOR_BENCH="$(VERILATOR_BENCH) --no-assert" bench-verilator > $$folder/make.log 2>&1 && status=0 || status=$$?; \
	  line=$$(grep -m1 '^BENCH FAIL' $$folder/sim/verilator/$${run//[=,]/_}.log 2>/dev/null || true); \
	  if [ $$status -eq 0 ]; then \
	    echo "not killed $$name: the bench passed"; missed="$$missed $$name"; \
	  elif [[ "$$line" == *'$(METAL_TRIAL_RULE)'* ]]; then \
	    killed=$$((killed + 1)); echo "killed     $$name: $$line"; \
	  else \
	    echo "not killed $$name: $${line:-no BENCH FAIL line, see $$folder/make.log}"; missed="$$missed $$name"; \
	  fi; \
	done; \
	echo "metal-trial-mutants: $$killed of $$count killed by +$${run//,/ +}$${missed:+, missed:$$missed}"; \
	[ $$count -gt 0 ] && [ $$killed -eq $$count ]

# The RTL's own check of the flop that loads at every edge: the mutant whose flop lags a
# header behind must stop the patched bench on zero_tag_of_header, with assertions on.
METAL_TRIAL_LATE_MUTANT = eco/metal_trial_mutants/flop_one_header_late.patch

metal-trial-assertion: metal-trial-test-patch metal-trial-sources
	@folder=$(METAL_TRIAL_DIR)/assertion; run=$(METAL_TRIAL_TEST_RUN); log=$$folder/sim/verilator/$${run//[=,]/_}.log; \
	rm -rf $$folder; mkdir -p $$folder; cp -r $(METAL_TRIAL_SRC)/rtl $$folder/; \
	patch -p1 -F0 -N -s --no-backup-if-mismatch -r - -d $$folder < $(METAL_TRIAL_LATE_MUTANT) \
	  || { echo "metal-trial-assertion: $(METAL_TRIAL_LATE_MUTANT) does not apply to the patched RTL"; exit 1; }; \
	$(METAL_TRIAL_TEST_SIM) SIM_BUILD=$$folder/sim SIM_RTL="$(patsubst $(METAL_TRIAL_SRC)/%,$$folder/%,$(METAL_TRIAL_RTL))" \
	  bench-verilator > $$folder/make.log 2>&1 && status=0 || status=$$?; \
	line=$$(grep -m1 'Assertion failed' $$log 2>/dev/null || true); \
	if [ $$status -eq 0 ]; then \
	  echo "metal-trial-assertion: the bench passed on the late flop"; exit 1; \
	elif [[ "$$line" != *zero_tag_of_header* ]]; then \
	  echo "metal-trial-assertion: zero_tag_of_header did not fire: $${line:-no assertion line, see $$log}"; exit 1; \
	fi; \
	echo "metal-trial-assertion: fired as it must: $$line"
