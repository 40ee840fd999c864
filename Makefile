# Cyanite-RRE build, from technology set-up to the layout

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL = synth

include tools/flow.mk
include tools/sim.mk

TOP = cyanite_rre
LANES ?= 4
BUILD = build
KIT = $(FLOW_HOME)/platforms/asap7

ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set; it names the installed flow with the ASAP7 platform)
endif

# Speed grade of the flow. The four-lane block builds against the 1.1 GHz grade's core
# period, in ps, and sign-off signs the one layout at both grades: signoff/cyanite_rre.toml
# at 1000 ps, the specification's, and signoff/cyanite_rre_1g1.toml at 909 ps. The six-lane
# derivative (LANES = 6, in a build folder of its own) is signed at 1.0 GHz only and builds
# at 1000 ps. The period counts in every stage's stamp, and it can't be set from outside,
# so no stage is rebuilt at another grade.
FLOW_CORE_PERIOD_PS = $(if $(filter 6,$(LANES)),1000,909)
ifneq ($(origin FLOW_CORE_PERIOD_PS),file)
$(error FLOW_CORE_PERIOD_PS is set from outside; the flow builds at the grade that LANES gives)
endif

# Sign-off levels and their core periods: the four-lane layout at the specification's
# 1.0 GHz and the 1.1 GHz grade, the six-lane derivative at 1.0 GHz
# Wire models. Each block's model is fitted on three routed layouts of its own, release 3.2's
# and two of the tree with capped leaves, so that it sits inside the spread of its layer
# capacitance between layouts (run record Leaf clusters and wire models). The four-lane model
# of layout-21 and layout-22 sat at the top of M6's spread, and the derivative's, fitted
# together with a four-lane layout, under its own M2.
ifeq ($(LANES),4)
LEVELS = cyanite_rre cyanite_rre_1g1
POWER_SOURCES = signoff/power_sources.toml
SIGNOFF_AFTER_LEVELS = spares meco-dev views derivative
WIRE_MODEL = flow/layer_rc.tcl
WIRE_MODEL_RUNS = v3.2 ct-3 ct-4
else ifeq ($(LANES),6)
LEVELS = cyanite_rre_l6
POWER_SOURCES = signoff/power_sources_l6.toml
SIGNOFF_AFTER_LEVELS = spares views
WIRE_MODEL = flow/layer_rc_l6.tcl
WIRE_MODEL_RUNS = v3.2-l6 ct-6 ct-7
else
$(error LANES = $(LANES) has no floorplan or sign-off level; the flow builds 4 and 6)
endif
LEVEL_PERIOD_PS_cyanite_rre = 1000
LEVEL_PERIOD_NS_cyanite_rre = 1
LEVEL_PERIOD_PS_cyanite_rre_1g1 = 909
LEVEL_PERIOD_NS_cyanite_rre_1g1 = 0.909
LEVEL_PERIOD_PS_cyanite_rre_l6 = 1000
LEVEL_PERIOD_NS_cyanite_rre_l6 = 1
GRADE_DESIGN = $(BUILD)/grades/design_1g1.json
LEVEL_LIMITS = signoff/$(firstword $(LEVELS)).limits.toml

# The derivative's build folder, under the four-lane block's
DERIVATIVE_BUILD = $(BUILD)/l6

# RTL, package first
RTL_FILES ?= rtl/rre_pkg.sv $(filter-out rtl/rre_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# A stage runs again only when the content of its inputs changes. The stamp is rewritten
# only when the hash of its files and words differs, so its time stamp stands for that content.
stamp = $(shell mkdir -p $(BUILD)/stamps && { sha256sum $(2) 2>&1; echo '$(3)'; } | sha256sum \
          | cut -d' ' -f1 > $(BUILD)/stamps/$(1).new && { cmp -s $(BUILD)/stamps/$(1).new $(BUILD)/stamps/$(1) \
          && rm -f $(BUILD)/stamps/$(1).new || mv -f $(BUILD)/stamps/$(1).new $(BUILD)/stamps/$(1); }; \
          echo $(BUILD)/stamps/$(1))

.PHONY: tech synth equiv equiv-synth equiv-place lint lint-verilator lint-synthesis clean-front

# $(call sources,name,files): a stamp that changes with the files' content and the
# layout tool's command line only
sources = $(call stamp,sources_$(1),$(2),$(PNR) CORE_PERIOD_PS=$(FLOW_CORE_PERIOD_PS))

# technology set-up
TECH = $(BUILD)/tech
TECH_SCRIPT = flow/tech/make_tech.py
TECH_KIT_FILES = $(sort $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[STF][STF]_nldm_*.lib*) \
                   $(wildcard $(KIT)/lib/NLDM/fakeram_256x*.lib) $(wildcard $(KIT)/lef/*.lef) \
                   $(KIT)/openRoad/make_tracks.tcl)
TECH_STAMP := $(call stamp,tech,$(TECH_SCRIPT) $(TECH_KIT_FILES),$(KIT))
TECH_FILES = $(TECH)/tech.tcl $(TECH)/tracks.tcl $(TECH)/lef/tech.lef $(TECH)/lef/cells.lef \
             $(TECH)/lib/ss.lib $(TECH)/lib/tt.lib $(TECH)/lib/ff.lib \
             $(TECH)/lib/fakeram_256x128.lib $(TECH)/lib/fakeram_256x64.lib \
             $(TECH)/verilog/blackboxes.v $(wildcard $(TECH)/cells/*.txt)
TECH_LIBS_SS = $(TECH)/lib/ss.lib $(TECH)/lib/fakeram_256x128.lib $(TECH)/lib/fakeram_256x64.lib

tech: $(TECH)/.done

$(TECH)/.done: $(TECH_STAMP)
	$(PYTHON) $(TECH_SCRIPT) --kit $(KIT) --out $(TECH)
	touch $@

# The set-up rewrites a file only when its content changes, so later stages see no new time stamp.
$(TECH_FILES): $(TECH)/.done ;

# synthesis
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC = constraints/func.sdc
SDC_FILES = constraints/func.sdc constraints/shift.sdc constraints/common.sdc constraints/resets.sdc
SYNTH_RC = $(WIRE_MODEL)
SYNTH_STAMP := $(call stamp,synth,$(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(SYNTH_RC),$(call SYNTH_RUN,,) $(RTL_FILES))

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/rtl.f: $(SYNTH_STAMP)
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(RTL_FILES) > $@

$(SYNTH_DIR)/.done: $(SYNTH_STAMP) $(SYNTH_DIR)/rtl.f $(TECH_FILES)
	rm -rf $(SYNTH_DIR)/run
	mkdir -p $(SYNTH_DIR)/run
	$(call SYNTH_RUN,$(SYNTH_DIR)/rtl.f,$(SYNTH_DIR)/run) 2>&1 | tee $(SYNTH_DIR)/run/synth.log
	$(SYNTH_SUMMARY) --run $(SYNTH_DIR)/run --tech $(TECH) --macros $$(( 2 * $(LANES) + 2 )) \
	  --rtl $(RTL_FILES) > $(SYNTH_DIR)/run/summary.txt
	cat $(SYNTH_DIR)/run/summary.txt
	cp $(SYNTH_DIR)/run/*.txt $(SYNTH_DIR)/run/summary.json $(SYNTH_DIR)/run/registers.tsv $(SYNTH_DIR)/run/synth.log $(SYNTH_DIR)/
	rm -rf $(SYNTH_DIR)/stages
	cp -r $(SYNTH_DIR)/run/stages $(SYNTH_DIR)/stages
	cmp -s $(SYNTH_DIR)/run/$(TOP).v $(SYNTH_NETLIST) || cp $(SYNTH_DIR)/run/$(TOP).v $(SYNTH_NETLIST)
	touch $@

# An unchanged netlist keeps its time stamp, so the layout does not run again for nothing.
$(SYNTH_NETLIST): $(SYNTH_DIR)/.done ;

# equivalence with the RTL
EQUIV_DIR = $(BUILD)/equiv
EQUIV_CLOCKS = --clock clk_core --clock clk_host
EQUIV_LIBS = $(foreach lib,$(TECH_LIBS_SS),--liberty $(lib))
SCAN_OUTPUTS = scan_out_core scan_out_host
PHYSICAL_CELLS = $(addprefix --ignore-cell ,TAPCELL* FILLER* DECAP*)
PLACE_NETLIST = $(BUILD)/place/$(TOP).v

equiv: equiv-synth equiv-place

equiv-synth: $(EQUIV_DIR)/synth.pass

$(EQUIV_DIR)/synth.pass: $(SYNTH_NETLIST) $(SYNTH_DIR)/rtl.f $(TECH_LIBS_SS) tools/equiv.py
	mkdir -p $(EQUIV_DIR)/reference
	$(call SYNTH_REFERENCE,$(EQUIV_DIR)/reference/full.v,)
	$(EQUIV_JOB) --work $(EQUIV_DIR)/synth --top $(TOP) $(EQUIV_CLOCKS) $(EQUIV_LIBS) \
	  --golden $(EQUIV_DIR)/reference/full.v --findings $(EQUIV_DIR)/reference/full.findings \
	  --netlist $(SYNTH_NETLIST) --stages $(SYNTH_DIR)/stages
	touch $@

# The placed netlist has stitched chains: scan_en is held low and the scan outputs are left out.
equiv-place: $(EQUIV_DIR)/place.pass

$(EQUIV_DIR)/place.pass: $(PLACE_NETLIST) $(SYNTH_DIR)/rtl.f $(TECH_LIBS_SS) tools/equiv.py
	mkdir -p $(EQUIV_DIR)/reference
	$(call SYNTH_REFERENCE,$(EQUIV_DIR)/reference/functional.v,$(SCAN_OUTPUTS))
	$(EQUIV_JOB) --work $(EQUIV_DIR)/place --top $(TOP) $(EQUIV_CLOCKS) $(EQUIV_LIBS) \
	  --golden $(EQUIV_DIR)/reference/functional.v --findings $(EQUIV_DIR)/reference/functional.findings \
	  --netlist $(PLACE_NETLIST) --stages $(SYNTH_DIR)/stages --constant scan_en=0 \
	  $(addprefix --remove-output ,$(SCAN_OUTPUTS)) $(PHYSICAL_CELLS)
	touch $@

# lint
LINT_DIR = $(BUILD)/lint

lint: lint-verilator lint-synthesis

lint-verilator: $(TECH)/verilog/blackboxes.v
	mkdir -p $(LINT_DIR)
	$(VERILATOR_LINT) --top-module $(TOP) -DRRE_LANES=$(LANES) $(TECH)/verilog/blackboxes.v $(RTL_FILES) \
	  2>&1 | tee $(LINT_DIR)/verilator.log

lint-synthesis: $(TECH)/verilog/blackboxes.v
	mkdir -p $(LINT_DIR)
	$(call SYNTH_LINT,$(TECH)/verilog/blackboxes.v) 2>&1 | tee $(LINT_DIR)/synthesis.log

clean-front:
	rm -rf $(TECH) $(SYNTH_DIR) $(EQUIV_DIR) $(LINT_DIR) $(BUILD)/stamps

# floorplan, placement, clock tree, routing and finishing
include flow/layout.mk
include flow/backend.mk
# The hand-off views are those of the final layout.
VIEWS_FROM ?= $(BUILD)/final
VIEWS_DIR ?= $(BUILD)/views
include flow/views.mk
include signoff/own.mk
include flow/fit.mk
include flow/functional_eco/stage.mk
include flow/metal_eco/stage.mk
include tests/gate_mutants.mk
include tests/rule_mutants.mk
include tests/xcheck_fault.mk

# continuous integration: the function checks of sign-off (with the bench at both grades and
# at six lanes), the egress gate's and the zero-tag rule's mutants, the contribution limit and
# zero-tag runs, the four-state reset check at both lane counts with its failing case, the
# directed bench of host reset and scan shift, the wire model against its runs, the flow through placement at 909 ps with
# its own checks, equivalence of the placed netlist, the early sign-off of the placed DEF at
# both levels, and that of the derivative's synthesized netlist
SIGNOFF = signoff
SIGNOFF_CONFIG = signoff/$(TOP).toml
CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants
CI_STEPS = ci-lint ci-model ci-function ci-function-1g1 ci-function-l6 ci-gate-mutants ci-rule-mutants ci-limit ci-zero-tag \
  ci-xcheck ci-rules ci-fit ci-flow ci-equiv ci-early ci-early-1g1 ci-early-l6

.PHONY: ci $(CI_STEPS)

ci:
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-lint: lint

ci-model:
	$(PYTHON) -m pytest -q tests

# the contribution limit and the zero-tag rule's own run, which the sign-off bench has no room for
ci-limit: bench-limit

ci-zero-tag:
	$(MAKE) --no-print-directory -f tools/sim.mk bench-verilator BENCH_RUNS=test=zero_tag

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j 8 --out $(BUILD)/signoff/ci_function

# the 1.1 GHz level's lock, design file and bench, whose runs take its core period
ci-function-1g1: $(GRADE_DESIGN)
	$(SIGNOFF) run $(LEVEL_CONFIG_cyanite_rre_1g1) --only lock,design,bench -j 8 --out $(BUILD)/signoff/ci_function_1g1

# the derivative's lock, design file and bench, at six lanes
ci-function-l6:
	$(SIGNOFF) run $(LEVEL_CONFIG_cyanite_rre_l6) --only lock,design,bench -j 8 --out $(BUILD)/signoff/ci_function_l6

ci-gate-mutants: gate-mutants

ci-rule-mutants: rule-mutants rule-assertion

# the four-state reset check at both lane counts, and its own failing case
ci-xcheck: xcheck-fault
	$(MAKE) --no-print-directory -f tools/sim.mk xcheck LANES=4
	$(MAKE) --no-print-directory -f tools/sim.mk xcheck LANES=6 SIM_BUILD=build/sim/l6

# the directed bench of the host data register through a host reset and of scan shift, at
# both lane counts, in both simulators
ci-rules:
	$(MAKE) --no-print-directory -f tools/sim.mk bench-rules bench-rules-verilator

ci-fit: rc-fit-check
	$(MAKE) --no-print-directory rc-fit-check LANES=6 BUILD=$(DERIVATIVE_BUILD)

ci-flow: place check-place check-floorplan spare-distances

ci-equiv: equiv

ci-early: $(PLACE_DIR)/$(TOP).def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/$(TOP).def --out $(BUILD)/signoff/ci_early

ci-early-1g1: $(PLACE_DIR)/$(TOP).def $(GRADE_DESIGN)
	$(SIGNOFF) run $(LEVEL_CONFIG_cyanite_rre_1g1) --early $(PLACE_DIR)/$(TOP).def --out $(BUILD)/signoff/ci_early_1g1

# CI does not place the derivative, so its early sign-off reads the synthesized netlist, and
# its floorplan check runs where it is placed, in make signoff.
ci-early-l6:
	$(MAKE) --no-print-directory synth LANES=6 BUILD=$(DERIVATIVE_BUILD)
	$(SIGNOFF) run $(LEVEL_CONFIG_cyanite_rre_l6) --early $(DERIVATIVE_BUILD)/synth/$(TOP).v --out $(BUILD)/signoff/ci_early_l6

# The 1.1 GHz level's design file: design.json with the core clock at 909 ps
$(GRADE_DESIGN): design.json signoff/scripts/grade_design.py
	$(PYTHON) signoff/scripts/grade_design.py --design design.json --clock clk_core \
	  --period-ns $(LEVEL_PERIOD_NS_cyanite_rre_1g1) --out $@

# sign-off: the whole flow, the bump feed points of the final grid, then for each level in turn
# the sign-off command, the workload power by group and the project's own checks. Each block
# then checks its spares' reach on its placement and writes its hand-off views. The four-lane
# block also takes the flow guide's development change through the metal-only stage, and
# builds and signs the six-lane derivative in its own folder. A level's sign-off runs alone,
# and every later step runs even when an earlier one fails.
LEVEL_CONFIG_cyanite_rre = signoff/cyanite_rre.toml
LEVEL_CONFIG_cyanite_rre_1g1 = signoff/cyanite_rre_1g1.toml
LEVEL_CONFIG_cyanite_rre_l6 = signoff/cyanite_rre_l6.toml
SIGNOFF_LEVEL ?= $(firstword $(LEVELS))
SIGNOFF_DIR = $(BUILD)/signoff/$(SIGNOFF_LEVEL)
LEVEL_DESIGNS = $(if $(filter cyanite_rre_1g1,$(LEVELS)),$(GRADE_DESIGN))

.PHONY: signoff signoff-run signoff-level signoff-spares signoff-meco-dev signoff-views signoff-derivative

signoff: final $(LEVEL_DESIGNS)
	$(PYTHON) signoff/scripts/power_sources.py $(FINAL_DIR)/$(TOP).def $(POWER_SOURCES)
	failed=""; \
	for level in $(LEVELS); do \
	  echo "== $$level"; \
	  $(MAKE) --no-print-directory signoff-level SIGNOFF_LEVEL=$$level || failed="$$failed $$level"; \
	done; \
	for step in $(SIGNOFF_AFTER_LEVELS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory signoff-$$step || failed="$$failed $$step"; \
	done; \
	echo "signoff (LANES = $(LANES)): failed:$${failed:- none}"; \
	test -z "$$failed"

signoff-spares:
	$(MAKE) --no-print-directory spare-distances

signoff-meco-dev: meco-dev

signoff-views:
	$(MAKE) --no-print-directory views views-check

signoff-derivative:
	$(MAKE) --no-print-directory signoff LANES=6 BUILD=$(DERIVATIVE_BUILD)

# one level: its sign-off run, its power by group and its own checks, all at that level's grade.
# The power by group and the own checks take the pending list as own-checks does.
signoff-level:
	status=0; listed="^$(SIGNOFF_LEVEL)\.power-groups[[:space:]]"; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	if $(MAKE) --no-print-directory power-groups OWN_LEVEL=$(SIGNOFF_LEVEL); then \
	  ! grep -qs "$$listed" $(OWN_PENDING) \
	    || { echo "power-groups passed, but $(OWN_PENDING) lists it: remove the row"; status=1; }; \
	elif grep -qs "$$listed" $(OWN_PENDING); then echo "power-groups failed, open in $(OWN_PENDING)"; \
	else status=1; fi; \
	$(MAKE) --no-print-directory own-checks OWN_LEVEL=$(SIGNOFF_LEVEL) || status=1; \
	echo "$(SIGNOFF_LEVEL): sign-off, power and own checks $$( [ $$status -eq 0 ] && echo passed || echo failed )"; \
	exit $$status

signoff-run: $(LEVEL_DESIGNS)
	@test -n "$(LEVEL_CONFIG_$(SIGNOFF_LEVEL))" || { echo "signoff-run: $(SIGNOFF_LEVEL) is not a level: $(LEVELS)"; exit 1; }
	$(SIGNOFF) run $(LEVEL_CONFIG_$(SIGNOFF_LEVEL)) -j 8 $(if $(SIGNOFF_RECORD),--record) --out $(SIGNOFF_DIR)

# The README's picture: the floorplan of the layout that is handed off (that of the views),
# with the macros outlined, the registers coloured by unit and the wires left out.
# PICTURE_TITLE names the run. The derivative's picture is doc/layout_l6.png.
.PHONY: readme-picture
PICTURE_TITLE ?=
PICTURE_OUT = doc/$(if $(filter 6,$(LANES)),layout_l6,layout).png

readme-picture: $(VIEWS_FROM)/$(TOP).def flow/floorplan_picture.tcl flow/draw_floorplan.py
	LAYOUT_TECH=$(TECH)/tech.tcl PICTURE_DEF=$< PICTURE_TABLE=$(VIEWS_FROM)/instances.tsv \
	  $(OPENROAD) -exit -no_init -no_splash flow/floorplan_picture.tcl > $(VIEWS_FROM)/floorplan_picture.log 2>&1 \
	  || { tail -20 $(VIEWS_FROM)/floorplan_picture.log; exit 1; }
	$(PYTHON) flow/draw_floorplan.py --table $(VIEWS_FROM)/instances.tsv --scale 3 --title "$(PICTURE_TITLE)" \
	  --out $(PICTURE_OUT)

# The metal-only stage with the flow guide's development change: the stage's result and
# proof, the proof's own failing case, the touched nets' slack at both grades, the spares
# left, the used spare flop's clock branch, and scan shift through every chain of the
# result. The change has no sign-off level. make signoff runs these rules on the release
# layout, and CI does not.
MECO_DEV = MECO_NEW=$(MECO_DEVELOPMENT)/synth/$(TOP).v MECO_NAME=meco_dev

# The stage starts from the release layout's final DEF (the four-lane block of run record
# Release 3.3).
MECO_DEV_START_SHA256 ?= 1ef7322cd2cb433e10757c908b4e788f2adcadd22c6fa1410a41ccd7d334a4d8

.PHONY: meco-dev meco-dev-start

meco-dev-start: $(FINAL_DIR)/$(TOP).def
	@found=$$(sha256sum $< | cut -d' ' -f1); \
	if [ "$$found" != "$(MECO_DEV_START_SHA256)" ]; then \
	  echo "meco-dev: $< has sha256 $$found, not the release layout's $(MECO_DEV_START_SHA256)"; exit 1; fi; \
	echo "meco-dev: the start is the release layout (sha256 $(MECO_DEV_START_SHA256))"

meco-dev: final meco-development-netlist meco-dev-start
	$(MAKE) --no-print-directory meco-final meco-check-proof meco-check-clock meco-check-clock-reach meco-rule-spacing meco-slack meco-inventory $(MECO_DEV)
	$(MAKE) --no-print-directory own-scan OWN_STAGE=meco_dev/final OWN_DIR=$(BUILD)/meco_dev/own
