# ECO 1: the egress beat's fields read 0 while no beat is offered
#
# The release's RTL, testbench, constraints and flow stay as they are. The
# patches in eco/ are applied to a copy under the ECO's own build folder, and
# a patch that no longer applies stops make.

ECO1_DIR = $(BUILD)/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = eco/eco1_rtl.patch eco/eco1_test.patch
ECO1_STAMP := $(call stamp,eco1_sources,$(sort $(wildcard rtl/*.sv tb/*.sv tb/cells/* tb/macros/*)) $(ECO1_PATCHES),eco1)

ECO1_RTL = $(ECO1_SRC)/rtl/rre_pkg.sv $(filter-out $(ECO1_SRC)/rtl/rre_pkg.sv,$(addprefix $(ECO1_SRC)/,$(sort $(wildcard rtl/*.sv))))
ECO1_BENCH = $(ECO1_SRC)/tb/rre_ref_pkg.sv $(ECO1_SRC)/tb/rre_stim_pkg.sv $(ECO1_SRC)/tb/rre_tb.sv
ECO1_XCHECK = $(ECO1_SRC)/tb/xcheck_tb.sv

.PHONY: eco1-sources eco1-bench eco1-xcheck

eco1-sources: $(ECO1_SRC)/.done

# Each patch must change a file and apply exactly, with no fuzz.
$(ECO1_SRC)/.done: $(ECO1_STAMP)
	rm -rf $(ECO1_SRC).new
	mkdir -p $(ECO1_SRC).new
	cp -r rtl tb $(ECO1_SRC).new/
	for patch in $(ECO1_PATCHES); do \
	  grep -q '^+++ ' $$patch || { echo "eco1: $$patch changes no file"; exit 1; }; \
	  patch -p1 -F0 -N -s --no-backup-if-mismatch -r - -d $(ECO1_SRC).new < $$patch \
	    || { echo "eco1: $$patch does not apply to this checkout"; exit 1; }; \
	done
	rm -rf $(ECO1_SRC)
	mv $(ECO1_SRC).new $(ECO1_SRC)
	touch $@

$(ECO1_RTL) $(ECO1_BENCH) $(ECO1_XCHECK): $(ECO1_SRC)/.done ;

# The patched bench in both simulators, and the four-state check of the patched RTL
ECO1_SIM = $(MAKE) --no-print-directory -f tools/sim.mk SIM_BUILD=$(ECO1_DIR)/sim SIM_RTL="$(ECO1_RTL)" \
  SIM_BENCH="$(ECO1_BENCH)" XCHECK_FILES="$(ECO1_RTL) $(SIM_MACROS) $(SIM_CELLS) $(ECO1_SRC)/tb/rre_ref_pkg.sv $(ECO1_XCHECK)"

eco1-bench: $(ECO1_SRC)/.done
	$(ECO1_SIM) bench-verilator bench-poppy

eco1-xcheck: $(ECO1_SRC)/.done
	$(ECO1_SIM) xcheck

# Synthesis of the patched RTL, with the release's script and constraints. Its
# netlist is the ECO level's synthesized netlist.
ECO1_SYNTH_DIR = $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST = $(ECO1_SYNTH_DIR)/$(TOP).v
ECO1_SYNTH_STAMP := $(call stamp,eco1_synth,eco/eco1_rtl.patch $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(SYNTH_RC),$(call SYNTH_RUN,,))

.PHONY: eco1-synth eco1-equiv

eco1-synth: $(ECO1_SYNTH_NETLIST)

$(ECO1_SYNTH_DIR)/.done: $(ECO1_SYNTH_STAMP) $(ECO1_SRC)/.done $(TECH_FILES)
	rm -rf $(ECO1_SYNTH_DIR)/run
	mkdir -p $(ECO1_SYNTH_DIR)/run
	printf '%s\n' $(ECO1_RTL) > $(ECO1_SYNTH_DIR)/rtl.f
	$(call SYNTH_RUN,$(ECO1_SYNTH_DIR)/rtl.f,$(ECO1_SYNTH_DIR)/run) > $(ECO1_SYNTH_DIR)/run/synth.log 2>&1 \
	  || { tail -20 $(ECO1_SYNTH_DIR)/run/synth.log; exit 1; }
	$(SYNTH_SUMMARY) --run $(ECO1_SYNTH_DIR)/run --tech $(TECH) --macros $$(( 2 * $(LANES) + 2 )) \
	  --rtl $(ECO1_RTL) > $(ECO1_SYNTH_DIR)/run/summary.txt
	cat $(ECO1_SYNTH_DIR)/run/summary.txt
	rm -rf $(ECO1_SYNTH_DIR)/stages
	cp -r $(ECO1_SYNTH_DIR)/run/stages $(ECO1_SYNTH_DIR)/stages
	cmp -s $(ECO1_SYNTH_DIR)/run/$(TOP).v $(ECO1_SYNTH_NETLIST) || cp $(ECO1_SYNTH_DIR)/run/$(TOP).v $(ECO1_SYNTH_NETLIST)
	touch $@

$(ECO1_SYNTH_NETLIST): $(ECO1_SYNTH_DIR)/.done ;

# equivalence of that netlist with the patched RTL
eco1-equiv: $(ECO1_DIR)/equiv/synth.pass

$(ECO1_DIR)/equiv/synth.pass: RTL_FILES = $(ECO1_RTL)
$(ECO1_DIR)/equiv/synth.pass: $(ECO1_SYNTH_NETLIST) $(TECH_LIBS_SS) tools/equiv.py
	mkdir -p $(ECO1_DIR)/equiv/reference
	$(call SYNTH_REFERENCE,$(ECO1_DIR)/equiv/reference/full.v,)
	$(EQUIV_JOB) --work $(ECO1_DIR)/equiv/synth --top $(TOP) $(EQUIV_CLOCKS) $(EQUIV_LIBS) \
	  --golden $(ECO1_DIR)/equiv/reference/full.v --findings $(ECO1_DIR)/equiv/reference/full.findings \
	  --netlist $(ECO1_SYNTH_NETLIST) --stages $(ECO1_SYNTH_DIR)/stages
	touch $@

# Layout ECO on the release database
#
# derive: the points whose logic changed, and the patch that copies the new
#   logic in (flow/functional_eco/derive_patch.py)
# edit: the patch applied, dead logic swept, new cells placed with every start
#   cell locked, their nets repaired and routed incrementally
# eco: the release's timing ECO on the routed result, which passes it on
#   unchanged when nothing misses
# final: fill, final views, parasitics and GDS, as in the release
ECO1_START = $(BUILD)/final/$(TOP)
ECO1_DERIVE_DIR = $(ECO1_DIR)/derive
ECO1_EDIT_DIR = $(ECO1_DIR)/edit
ECO1_ECO_DIR = $(ECO1_DIR)/eco
ECO1_FINAL_DIR = $(ECO1_DIR)/final
ECO1_FINAL_VIEWS = $(addprefix $(ECO1_FINAL_DIR)/$(TOP),.def .v .sdc $(foreach corner,$(CLOCK_CORNERS),_$(corner).spef))
ECO1_DERIVE = $(PYTHON) flow/functional_eco/derive_patch.py

.PHONY: eco1-derive eco1-edit eco1-eco eco1-final eco1-layout

eco1-derive: $(ECO1_DERIVE_DIR)/patch.tcl
eco1-edit: $(ECO1_EDIT_DIR)/$(TOP).odb
eco1-eco: $(ECO1_ECO_DIR)/$(TOP).odb
eco1-final: $(ECO1_FINAL_VIEWS) $(ECO1_FINAL_DIR)/$(TOP).gds $(ECO1_FINAL_DIR)/layout.png \
  $(foreach corner,$(CLOCK_CORNERS),$(ECO1_FINAL_DIR)/clock_$(corner).txt)
eco1-layout: eco1-final

# The scan outputs are rewired by the layout, and the scan enable is held low
# in both netlists, since the new netlist has no chains.
$(ECO1_DERIVE_DIR)/patch.tcl: $(ECO1_SYNTH_NETLIST) $(ECO1_START).v $(ECO1_START).def \
  $(call sources,eco1_derive,flow/functional_eco/derive_patch.py) $(TECH)/lib/tt.lib
	mkdir -p $(ECO1_DERIVE_DIR)
	$(ECO1_DERIVE) $(foreach lib,tt fakeram_256x128 fakeram_256x64,--liberty $(TECH)/lib/$(lib).lib) \
	  --start $(ECO1_START).v --def $(ECO1_START).def --new $(ECO1_SYNTH_NETLIST) \
	  --hold scan_en=0 --ignore-port 'scan_out*' --prefix eco1 \
	  --tcl $@.new --report $(ECO1_DERIVE_DIR)/patch.txt
	mv $@.new $@

$(ECO1_EDIT_DIR)/$(TOP).odb: $(ECO1_START).odb $(ECO1_DERIVE_DIR)/patch.tcl \
  $(call sources,eco1_edit,flow/functional_eco/edit.tcl $(BACKEND_SOURCES)) $(BACKEND_COMMON)
	rm -rf $(ECO1_EDIT_DIR)
	$(call run_stage,flow/functional_eco/edit.tcl,$<,$(ECO1_EDIT_DIR),edit,ECO_PATCH=$(ECO1_DERIVE_DIR)/patch.tcl)
	cat $(ECO1_EDIT_DIR)/edit.txt

$(ECO1_ECO_DIR)/$(TOP).odb: $(ECO1_EDIT_DIR)/$(TOP).odb $(call sources,eco1_eco,flow/eco.tcl $(BACKEND_SOURCES)) $(BACKEND_COMMON)
	$(call run_stage,flow/eco.tcl,$<,$(ECO1_ECO_DIR),eco)
	cat $(ECO1_ECO_DIR)/eco.txt

$(ECO1_FINAL_DIR)/$(TOP).odb: $(ECO1_ECO_DIR)/$(TOP).odb $(call sources,eco1_finish,flow/finish.tcl $(BACKEND_SOURCES)) $(BACKEND_COMMON)
	$(call run_stage,flow/finish.tcl,$<,$(ECO1_FINAL_DIR),finish)
	cat $(ECO1_FINAL_DIR)/final.txt

$(ECO1_FINAL_VIEWS): $(ECO1_FINAL_DIR)/$(TOP).odb ;

$(ECO1_FINAL_DIR)/clock_%.txt: $(ECO1_FINAL_DIR)/$(TOP).odb $(ECO1_FINAL_DIR)/$(TOP)_%.spef \
  $(call sources,clock_report,flow/clock_report.tcl $(BACKEND_SOURCES)) $(BACKEND_COMMON)
	$(BACKEND_ENV) LAYOUT_IN=$< CLOCK_CORNER=$* CLOCK_SPEF=$(ECO1_FINAL_DIR)/$(TOP)_$*.spef CLOCK_REPORT=$@ \
	  $(STA) flow/clock_report.tcl > $(ECO1_FINAL_DIR)/clock_$*.log 2>&1 || { tail -20 $(ECO1_FINAL_DIR)/clock_$*.log; exit 1; }
	cat $@

$(ECO1_FINAL_DIR)/$(TOP).gds: $(ECO1_FINAL_DIR)/$(TOP).def $(call sources,merge_gds,flow/merge_gds.py) $(TECH)/lef/tech.lef $(TECH)/lef/cells.lef
	$(KLAYOUT) -zz -rd design_def=$< -rd out=$@ -rd top=$(TOP) -rd tech=$(KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(TECH)/lef/tech.lef $(TECH)/lef/cells.lef)" -rd gds="$(GDS_CELLS)" \
	  -rd allow_empty='fakeram_.*' -r flow/merge_gds.py > $(ECO1_FINAL_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO1_FINAL_DIR)/gds.log; exit 1; }
	tail -1 $(ECO1_FINAL_DIR)/gds.log

$(ECO1_FINAL_DIR)/layout.png: $(ECO1_FINAL_DIR)/$(TOP).def $(call sources,picture,flow/picture.tcl)
	LAYOUT_TECH=$(TECH)/tech.tcl PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $(ECO1_FINAL_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO1_FINAL_DIR)/picture.log; exit 1; }
include eco/eco1_tests.mk

# Sign-off of the ECO level, its own checks and its hand-off views
#
# The layer RC and stage margin checks of the block are left out: both judge
# the estimates of the stages before the final one, which the ECO does not
# run again, so on the ECO database they would only read the release's stages.
ECO1_CONFIG = signoff/$(TOP)_eco1.toml
ECO1_SIGNOFF_DIR = $(BUILD)/signoff/$(TOP)_eco1
ECO1_OWN_CHECKS = own-scan own-vt own-outline own-ir eco1-xcheck
ECO1_OWN = $(MAKE) --no-print-directory OWN_STAGE=eco1/final OWN_DIR=$(ECO1_DIR)/own \
  SIGNOFF_REPORT=$(ECO1_SIGNOFF_DIR)/report.json \
  ACTIVITY_FILES="$(ECO1_DIR)/own/cells/cells.v $(filter-out $(OWN_CELLS),$(OWN_MODELS)) $(ECO1_FINAL_DIR)/$(TOP).v $(ECO1_BENCH)"

# The release layout that the ECO starts from must be the signed-off one.
RELEASE_DEF_SHA256 = 776adceaa1e496865079b5d23f6e82a4d7b7b4bb2577bcaaeebcfdf39c6ed0ce

.PHONY: eco1-start-check eco1-signoff-run eco1-own-checks eco1-power-groups eco1-views

eco1-start-check: $(FINAL_DIR)/$(TOP).def
	sum=$$(sha256sum $< | cut -d' ' -f1); \
	if [ "$$sum" != "$(RELEASE_DEF_SHA256)" ]; then \
	  echo "eco1: the start layout is not release 1.2's: $< has sha256 $$sum"; exit 1; fi; \
	echo "eco1: start layout $< is release 1.2's (sha256 $$sum)"

eco1-signoff-run: eco1-sources
	$(SIGNOFF) run $(ECO1_CONFIG) -j 8 --out $(ECO1_SIGNOFF_DIR)

eco1-own-checks:
	$(ECO1_OWN) own-checks OWN_CHECKS="$(ECO1_OWN_CHECKS)"

eco1-power-groups:
	$(ECO1_OWN) power-groups

eco1-views: views views-check

# Endpoint slack of the ECO against the release, from the flow's own timing of
# both finished databases: the worst change on endpoints that the patch does
# not touch, and the changed endpoints' slack against their budgets
ECO1_SLACK_DIR = $(ECO1_DIR)/slack
ECO1_SLACK = $(BACKEND_ENV) $(STA) flow/functional_eco/endpoint_slack.tcl

.PHONY: eco1-slack

eco1-slack: $(ECO1_SLACK_DIR)/compare.txt

$(ECO1_SLACK_DIR)/release.tsv: $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP)_ss.spef flow/functional_eco/endpoint_slack.tcl
	mkdir -p $(@D)
	LAYOUT_IN=$< SLACK_SPEF=$(FINAL_DIR)/$(TOP)_ss.spef SLACK_OUT=$@.new $(ECO1_SLACK) > $(@D)/release.log 2>&1 \
	  || { tail -20 $(@D)/release.log; exit 1; }
	mv $@.new $@

$(ECO1_SLACK_DIR)/eco1.tsv: $(ECO1_FINAL_DIR)/$(TOP).odb $(ECO1_FINAL_DIR)/$(TOP)_ss.spef flow/functional_eco/endpoint_slack.tcl
	mkdir -p $(@D)
	LAYOUT_IN=$< SLACK_SPEF=$(ECO1_FINAL_DIR)/$(TOP)_ss.spef SLACK_OUT=$@.new $(ECO1_SLACK) > $(@D)/eco1.log 2>&1 \
	  || { tail -20 $(@D)/eco1.log; exit 1; }
	mv $@.new $@

$(ECO1_SLACK_DIR)/compare.txt: $(ECO1_SLACK_DIR)/release.tsv $(ECO1_SLACK_DIR)/eco1.tsv $(ECO1_DERIVE_DIR)/patch.tcl \
  flow/functional_eco/compare_slack.py
	$(PYTHON) flow/functional_eco/compare_slack.py --before $(ECO1_SLACK_DIR)/release.tsv \
	  --after $(ECO1_SLACK_DIR)/eco1.tsv --patch-report $(ECO1_DERIVE_DIR)/patch.txt --out $@

# Picture of the patch on the layout, for the run record
ECO1_PICTURE_DIR = $(ECO1_DIR)/picture
ECO1_PICTURE_TITLE ?=

.PHONY: eco1-picture

eco1-picture: $(FINAL_DIR)/$(TOP).def $(ECO1_FINAL_DIR)/$(TOP).def flow/floorplan_picture.tcl flow/functional_eco/patch_picture.py
	mkdir -p $(ECO1_PICTURE_DIR)
	for layout in release:$(FINAL_DIR) eco1:$(ECO1_FINAL_DIR); do \
	  LAYOUT_TECH=$(TECH)/tech.tcl PICTURE_DEF=$${layout#*:}/$(TOP).def PICTURE_TABLE=$(ECO1_PICTURE_DIR)/$${layout%%:*}.tsv \
	    $(OPENROAD) -exit -no_init -no_splash flow/floorplan_picture.tcl > $(ECO1_PICTURE_DIR)/$${layout%%:*}.log 2>&1 \
	    || { tail -20 $(ECO1_PICTURE_DIR)/$${layout%%:*}.log; exit 1; }; \
	done
	$(PYTHON) flow/functional_eco/patch_picture.py --start $(ECO1_PICTURE_DIR)/release.tsv \
	  --final $(ECO1_PICTURE_DIR)/eco1.tsv --scale 4 --title "$(ECO1_PICTURE_TITLE)" --out doc/eco1_patch.png
