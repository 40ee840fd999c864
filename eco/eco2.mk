# ECO 2: a CONFIG with a zero tag is rejected with code 0x07
#
# The release's RTL and testbench stay as they are. The RTL patch and the test patch are
# applied to copies under the ECO's own build folder, the RTL patch to rtl/ alone and the
# test patch to tb/ alone, and a patch that no longer applies stops make. Until the test
# patch exists the copy holds the release's bench, and the rules that judge the rule fail.

ECO2_DIR = $(BUILD)/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_RTL_PATCH = eco/eco2_rtl.patch
ECO2_TEST_PATCH = eco/eco2_test.patch
ECO2_TEST_PATCHES = $(wildcard $(ECO2_TEST_PATCH))

ECO2_RTL = $(ECO2_SRC)/rtl/rre_pkg.sv \
  $(filter-out $(ECO2_SRC)/rtl/rre_pkg.sv,$(addprefix $(ECO2_SRC)/,$(sort $(wildcard rtl/*.sv))))
ECO2_BENCH = $(ECO2_SRC)/tb/rre_ref_pkg.sv $(ECO2_SRC)/tb/rre_stim_pkg.sv $(ECO2_SRC)/tb/rre_tb.sv
ECO2_XCHECK = $(ECO2_SRC)/tb/xcheck_tb.sv

ECO2_RTL_STAMP := $(call stamp,eco2_rtl,$(sort $(wildcard rtl/*.sv)) $(ECO2_RTL_PATCH),eco2)
ECO2_TB_STAMP := $(call stamp,eco2_tb,$(sort $(wildcard tb/*.sv tb/cells/* tb/macros/*)) \
  $(ECO2_TEST_PATCHES),eco2 $(ECO2_TEST_PATCHES))

.PHONY: eco2-sources eco2-bench eco2-xcheck

eco2-sources: $(ECO2_SRC)/rtl/.done $(ECO2_SRC)/tb/.done

# $(call eco2_apply,folder to copy,patches): the copy is made beside its place and moved
# in only when every patch changes a file and applies exactly, with no fuzz.
define eco2_apply
	rm -rf $(ECO2_SRC)/$(1).new
	mkdir -p $(ECO2_SRC)/$(1).new
	cp -r $(1) $(ECO2_SRC)/$(1).new/
	for patch in $(2); do \
	  grep -q '^+++ ' $$patch || { echo "eco2: $$patch changes no file"; exit 1; }; \
	  patch -p1 -F0 -N -s --no-backup-if-mismatch -r - -d $(ECO2_SRC)/$(1).new < $$patch \
	    || { echo "eco2: $$patch does not apply to $(1)/ of this checkout"; exit 1; }; \
	done
	rm -rf $(ECO2_SRC)/$(1)
	mv $(ECO2_SRC)/$(1).new/$(1) $(ECO2_SRC)/$(1)
	rm -rf $(ECO2_SRC)/$(1).new
	touch $(ECO2_SRC)/$(1)/.done
endef

$(ECO2_SRC)/rtl/.done: $(ECO2_RTL_STAMP)
	$(call eco2_apply,rtl,$(ECO2_RTL_PATCH))

$(ECO2_SRC)/tb/.done: $(ECO2_TB_STAMP)
	$(call eco2_apply,tb,$(ECO2_TEST_PATCHES))
	@[ -n "$(ECO2_TEST_PATCHES)" ] || echo "eco2: $(ECO2_TEST_PATCH) is not there, so tb/ is the release's"

$(ECO2_RTL): $(ECO2_SRC)/rtl/.done ;
$(ECO2_BENCH) $(ECO2_XCHECK): $(ECO2_SRC)/tb/.done ;

# bench in both simulators, four-state check
# The change's own test runs beside the release's runs here. Sign-off takes twelve bench runs
# at most, which the release's runs fill, so there the zero-tag traffic of the errors, stalls
# and reset runs serves.
ECO2_OWN_RUNS = test=zero_tag
ECO2_SIM = $(MAKE) --no-print-directory -f tools/sim.mk SIM_BUILD=$(ECO2_DIR)/sim SIM_RTL="$(ECO2_RTL)" \
  BENCH_RUNS="$(BENCH_RUNS) $(ECO2_OWN_RUNS)" \
  SIM_BENCH="$(ECO2_BENCH)" \
  XCHECK_FILES="$(ECO2_RTL) $(SIM_MACROS) $(SIM_CELLS) $(ECO2_SRC)/tb/rre_ref_pkg.sv $(ECO2_XCHECK)"

eco2-bench: eco2-sources
	@[ -n "$(ECO2_TEST_PATCHES)" ] || echo "eco2-bench: no $(ECO2_TEST_PATCH), the release's bench runs on the patched RTL"
	$(ECO2_SIM) bench-verilator bench-poppy

eco2-xcheck: eco2-sources
	$(ECO2_SIM) xcheck

# synthesis of the patched RTL with the release's script and constraints
ECO2_SYNTH_DIR = $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST = $(ECO2_SYNTH_DIR)/$(TOP).v
ECO2_SYNTH_STAMP := $(call stamp,eco2_synth,$(ECO2_RTL_PATCH) $(RTL_FILES) $(SYNTH_SCRIPT) \
  $(SDC_FILES) $(SYNTH_RC),$(call SYNTH_RUN,,) $(RTL_FILES))

.PHONY: eco2-synth eco2-equiv eco2-cells

eco2-synth: $(ECO2_SYNTH_NETLIST)

$(ECO2_SYNTH_DIR)/.done: $(ECO2_SYNTH_STAMP) $(ECO2_SRC)/rtl/.done $(TECH_FILES)
	rm -rf $(ECO2_SYNTH_DIR)/run
	mkdir -p $(ECO2_SYNTH_DIR)/run
	printf '%s\n' $(ECO2_RTL) > $(ECO2_SYNTH_DIR)/rtl.f
	$(call SYNTH_RUN,$(ECO2_SYNTH_DIR)/rtl.f,$(ECO2_SYNTH_DIR)/run) > $(ECO2_SYNTH_DIR)/run/synth.log 2>&1 \
	  || { tail -20 $(ECO2_SYNTH_DIR)/run/synth.log; exit 1; }
	$(SYNTH_SUMMARY) --run $(ECO2_SYNTH_DIR)/run --tech $(TECH) --macros $$(( 2 * $(LANES) + 2 )) \
	  --rtl $(ECO2_RTL) > $(ECO2_SYNTH_DIR)/run/summary.txt
	cat $(ECO2_SYNTH_DIR)/run/summary.txt
	rm -rf $(ECO2_SYNTH_DIR)/stages
	cp -r $(ECO2_SYNTH_DIR)/run/stages $(ECO2_SYNTH_DIR)/stages
	cmp -s $(ECO2_SYNTH_DIR)/run/$(TOP).v $(ECO2_SYNTH_NETLIST) \
	  || cp $(ECO2_SYNTH_DIR)/run/$(TOP).v $(ECO2_SYNTH_NETLIST)
	touch $@

$(ECO2_SYNTH_NETLIST): $(ECO2_SYNTH_DIR)/.done ;

# equivalence of that netlist with the patched RTL
eco2-equiv: $(ECO2_DIR)/equiv/synth.pass

$(ECO2_DIR)/equiv/synth.pass: RTL_FILES = $(ECO2_RTL)
$(ECO2_DIR)/equiv/synth.pass: $(ECO2_SYNTH_NETLIST) $(TECH_LIBS_SS) tools/equiv.py
	mkdir -p $(ECO2_DIR)/equiv/reference
	$(call SYNTH_REFERENCE,$(ECO2_DIR)/equiv/reference/full.v,)
	$(EQUIV_JOB) --work $(ECO2_DIR)/equiv/synth --top $(TOP) $(EQUIV_CLOCKS) $(EQUIV_LIBS) \
	  --golden $(ECO2_DIR)/equiv/reference/full.v --findings $(ECO2_DIR)/equiv/reference/full.findings \
	  --netlist $(ECO2_SYNTH_NETLIST) --stages $(ECO2_SYNTH_DIR)/stages
	touch $@

# Cells by master in the release's synthesis and ECO 2's, and every master whose
# count differs. Synthesis runs again over the whole block, so a difference can also lie
# outside the tracker.
eco2-cells: $(ECO2_DIR)/cells.txt

$(ECO2_DIR)/cells.txt: $(SYNTH_NETLIST) $(ECO2_SYNTH_NETLIST)
	for netlist in release:$(SYNTH_NETLIST) eco2:$(ECO2_SYNTH_NETLIST); do \
	  awk '$$1 ~ /_ASAP7_75t_[A-Z]+$$/ && $$3 == "(" { print $$1 }' $${netlist#*:} | sort | uniq -c \
	    | awk '{ print $$2, $$1 }' > $(ECO2_DIR)/cells_$${netlist%%:*}.txt; \
	  [ -s $(ECO2_DIR)/cells_$${netlist%%:*}.txt ] || { echo "eco2-cells: no cells read from $${netlist#*:}"; exit 1; }; \
	done
	join -a 1 -a 2 -e 0 -o 0,1.2,2.2 $(ECO2_DIR)/cells_release.txt $(ECO2_DIR)/cells_eco2.txt \
	  | awk 'BEGIN { printf "%-28s %8s %8s %6s\n", "master", "release", "eco2", "change" } \
	         { release += $$2; eco2 += $$3 } \
	         $$2 != $$3 { printf "%-28s %8d %8d %+6d\n", $$1, $$2, $$3, $$3 - $$2 } \
	         END { printf "%-28s %8d %8d %+6d\n", "all", release, eco2, eco2 - release }' > $@.new
	mv $@.new $@
	cat $@

# The patched bench against the release RTL, and mutants of the patched RTL

ECO2_RULE ?= zero tag
ECO2_TEST_RUN ?= test=errors
ECO2_MUTANTS ?= $(sort $(wildcard eco/eco2_mutants/*.patch))
ECO2_TEST_SIM = $(MAKE) --no-print-directory -f tools/sim.mk SIM_BENCH="$(ECO2_BENCH)" \
  BENCH_RUNS=$(ECO2_TEST_RUN)

.PHONY: eco2-test-patch eco2-bench-unpatched eco2-mutants eco2-assertion

eco2-test-patch:
	@[ -n "$(ECO2_TEST_PATCHES)" ] \
	  || { echo "eco2: $(ECO2_TEST_PATCH) is missing, so the bench does not know the rule"; exit 1; }

# The bench must fail on the release RTL, and on the zero tag rule. The folder is built
# afresh every time, because the binary's rule would not see a change of RTL list.
eco2-bench-unpatched: eco2-test-patch eco2-sources
	@folder=$(ECO2_DIR)/unpatched; run=$(ECO2_TEST_RUN); log=$$folder/verilator/$${run//[=,]/_}.log; \
	rm -rf $$folder; mkdir -p $$folder; \
	$(ECO2_TEST_SIM) SIM_BUILD=$$folder SIM_RTL="$(RTL_FILES)" bench-verilator > $$folder/make.log 2>&1 \
	  && status=0 || status=$$?; \
	grep -E '^(pass|FAIL) |^all runs' $$folder/make.log || true; \
	line=$$(grep -m1 '^BENCH FAIL' $$log 2>/dev/null || true); \
	if [ $$status -eq 0 ]; then \
	  echo "eco2-bench-unpatched: the patched bench passed on the release RTL"; exit 1; \
	elif [[ "$$line" != *'$(ECO2_RULE)'* ]]; then \
	  echo "eco2-bench-unpatched: the bench did not fail on the zero tag rule: $${line:-no BENCH FAIL line, see $$folder/make.log}"; \
	  exit 1; \
	fi; \
	echo "eco2-bench-unpatched: failed as it must: $$line"

# Each mutant is a patch on the patched RTL, built in a folder of its own, and must be killed
# by the bench on the zero tag rule. The RTL's assertions are off in these runs, because
# zero_tag_of_header would stop several mutants before the bench has judged them. A build
# error or a failure of another kind is no kill.
eco2-mutants: eco2-test-patch eco2-sources
	@run=$(ECO2_TEST_RUN); killed=0; count=0; missed=""; \
	for mutant in $(ECO2_MUTANTS); do \
	  name=$$(basename $$mutant .patch); folder=$(ECO2_DIR)/mutants/$$name; count=$$((count + 1)); \
	  rm -rf $$folder; mkdir -p $$folder; cp -r $(ECO2_SRC)/rtl $$folder/; \
	  patch -p1 -F0 -N -s --no-backup-if-mismatch -r - -d $$folder < $$mutant \
	    || { echo "eco2-mutants: $$mutant does not apply to the patched RTL"; exit 1; }; \
	  $(ECO2_TEST_SIM) SIM_BUILD=$$folder/sim SIM_RTL="$(patsubst $(ECO2_SRC)/%,$$folder/%,$(ECO2_RTL))" \
	    VERILATOR_BENCH="$(VERILATOR_BENCH) --no-assert" bench-verilator > $$folder/make.log 2>&1 && status=0 || status=$$?; \
	  line=$$(grep -m1 '^BENCH FAIL' $$folder/sim/verilator/$${run//[=,]/_}.log 2>/dev/null || true); \
	  if [ $$status -eq 0 ]; then \
	    echo "not killed $$name: the bench passed"; missed="$$missed $$name"; \
	  elif [[ "$$line" == *'$(ECO2_RULE)'* ]]; then \
	    killed=$$((killed + 1)); echo "killed     $$name: $$line"; \
	  else \
	    echo "not killed $$name: $${line:-no BENCH FAIL line, see $$folder/make.log}"; missed="$$missed $$name"; \
	  fi; \
	done; \
	echo "eco2-mutants: $$killed of $$count killed by +$${run//,/ +}$${missed:+, missed:$$missed}"; \
	[ $$count -gt 0 ] && [ $$killed -eq $$count ]

# The RTL's own check of the flop that loads at every edge: the mutant whose flop lags a
# header behind must stop the patched bench on zero_tag_of_header, with assertions on.
ECO2_LATE_MUTANT = eco/eco2_mutants/flop_one_header_late.patch

eco2-assertion: eco2-test-patch eco2-sources
	@folder=$(ECO2_DIR)/assertion; run=$(ECO2_TEST_RUN); log=$$folder/sim/verilator/$${run//[=,]/_}.log; \
	rm -rf $$folder; mkdir -p $$folder; cp -r $(ECO2_SRC)/rtl $$folder/; \
	patch -p1 -F0 -N -s --no-backup-if-mismatch -r - -d $$folder < $(ECO2_LATE_MUTANT) \
	  || { echo "eco2-assertion: $(ECO2_LATE_MUTANT) does not apply to the patched RTL"; exit 1; }; \
	$(ECO2_TEST_SIM) SIM_BUILD=$$folder/sim SIM_RTL="$(patsubst $(ECO2_SRC)/%,$$folder/%,$(ECO2_RTL))" \
	  bench-verilator > $$folder/make.log 2>&1 && status=0 || status=$$?; \
	line=$$(grep -m1 'Assertion failed' $$log 2>/dev/null || true); \
	if [ $$status -eq 0 ]; then \
	  echo "eco2-assertion: the bench passed on the late flop"; exit 1; \
	elif [[ "$$line" != *zero_tag_of_header* ]]; then \
	  echo "eco2-assertion: zero_tag_of_header did not fire: $${line:-no assertion line, see $$log}"; exit 1; \
	fi; \
	echo "eco2-assertion: fired as it must: $$line"
