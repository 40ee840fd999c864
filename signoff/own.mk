# The project's own sign-off checks, for what the sign-off command does not measure

include tools/signoff_tools.mk

# Sign-off level whose grade the checks take: the specification's 1.0 GHz (cyanite_rre) or the
# 1.1 GHz grade (cyanite_rre_1g1). Both judge the one layout. The level sets the core period
# of the SDC, the bench's period for the workload's activity, the sign-off report that the
# drop and margin checks compare with, and the folder of the results.
OWN_LEVEL ?= $(firstword $(LEVELS))
OWN_CORE_PERIOD_PS = $(LEVEL_PERIOD_PS_$(OWN_LEVEL))
OWN_CORE_PERIOD_NS = $(LEVEL_PERIOD_NS_$(OWN_LEVEL))
ifeq ($(strip $(OWN_CORE_PERIOD_PS)),)
$(error OWN_LEVEL=$(OWN_LEVEL) is not a sign-off level: $(LEVELS))
endif

# Layout under check: final by default, or place, cts or route while the later stages are missing
OWN_STAGE ?= final
OWN_FIGURES_STAGE ?= $(notdir $(OWN_STAGE))
OWN_DIR = $(BUILD)/own/$(OWN_LEVEL)
OWN_DB = $(BUILD)/$(OWN_STAGE)/$(TOP).odb
OWN_NETLIST = $(BUILD)/$(OWN_STAGE)/$(TOP).v
OWN_SPEF_TT = $(BUILD)/$(OWN_STAGE)/$(TOP)_tt.spef
OWN_CHAINS = $(BUILD)/place/scan_chains.txt
OWN_RC = $(LAYOUT_RC)
OWN_RULES = $(KIT)/rcx_patterns.rules

# Limits of the specification
OWN_SLVT_MAX_PCT = 28
OWN_ASPECT = 1.2
OWN_IR_MAX_PCT = 3
OWN_SRAM_MW = 3
OWN_RC_MAX_PCT = 5
OWN_SLACK_MAX_PS = 15
OWN_SLACK_PATHS = 200

# The floorplan check holds the placed design to the same 62% (written in
# flow/check_floorplan.tcl), to leave the clock tree and repairs room, and the
# finished layout is held to it here.
OWN_UTILIZATION_MAX_PCT = 62

# Power for the drop comes from the testbench's workload run on the netlist under check.
OWN_WORKLOAD = +test=workload +period_ns=$(OWN_CORE_PERIOD_NS)
OWN_WORKLOAD_INSTANCE = rre_tb.dut
OWN_IR_OFFSET_STEP_UM = 5

# Every net that the simulated netlist drives has a record in the activity file. The
# free-running clock trees take their clock's rate instead and are about 0.2% of the nets,
# so a lower share means that the file comes from another netlist or scope.
OWN_IR_ACTIVITY_MIN_PCT = 99

OWN_CHECKS = own-scan own-vt own-outline own-ir own-rc own-margins own-xcheck own-floorplan

.PHONY: own-checks $(OWN_CHECKS)

# A check that fails and has a row LEVEL.CHECK in signoff/pending is open, not failed, and a
# row under which the check passes must be removed, so the run fails on it. The key has no
# colon, since the sign-off command reads a key with one as a level's check of its own.
OWN_PENDING = signoff/pending

own-checks:
	passed=0; failed=""; open=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  listed=0; grep -qs "^$(OWN_LEVEL)\.$$check[[:space:]]" $(OWN_PENDING) && listed=1; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then \
	    passed=$$((passed + 1)); \
	    if [ "$$listed" != 0 ]; then failed="$$failed $$check"; \
	      echo "== $$check passed, but $(OWN_PENDING) lists it: remove the row"; fi; \
	  elif [ "$$listed" != 0 ]; then open="$$open $$check"; echo "== $$check failed, open in $(OWN_PENDING)"; \
	  else failed="$$failed $$check"; echo "== $$check failed"; fi; \
	done; \
	echo "own checks at $(OWN_LEVEL): $$passed passed, open:$${open:- none}, failed:$${failed:- none}"; \
	test -z "$$failed"

# simulation models of the kit's cells and macros
OWN_CELLS = $(OWN_DIR)/cells/cells.v
OWN_MODELS = $(OWN_CELLS) tb/cells/ICGx1_ASAP7_75t_L.sv tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv

$(OWN_CELLS): $(TECH)/tech.tcl $(TECH)/lib/tt.lib signoff/scripts/cell_models.tcl
	mkdir -p $(@D)
	MODEL_TECH=$(TECH)/tech.tcl MODEL_OUT=$@ $(OWN_YOSYS) signoff/scripts/cell_models.tcl \
	  > $(@D)/models.log 2>&1 || { tail -5 $(@D)/models.log; exit 1; }

# scan shift through every chain
SCAN_OWN = $(OWN_DIR)/scan
SCAN_FILES = $(OWN_MODELS) $(OWN_NETLIST) signoff/scripts/scan_shift_tb.sv

own-scan: $(OWN_NETLIST) $(OWN_CHAINS) $(TECH)/tech.tcl $(OWN_MODELS) \
  signoff/scripts/scan_chains.tcl signoff/scripts/scan_shift_tb.sv
	rm -rf $(SCAN_OWN)
	mkdir -p $(SCAN_OWN)
	SCAN_TECH=$(TECH)/tech.tcl SCAN_NETLIST=$(OWN_NETLIST) SCAN_CHAINS=$(OWN_CHAINS) \
	  SCAN_INCLUDE=$(SCAN_OWN)/scan_chains.svh $(OWN_PNR) signoff/scripts/scan_chains.tcl \
	  > $(SCAN_OWN)/chains.log 2>&1 || { grep -v '^\[' $(SCAN_OWN)/chains.log | tail -5; exit 1; }
	grep '^scan chains:' $(SCAN_OWN)/chains.log
	$(call OWN_SIM_RUN,$(SCAN_OWN),$(SCAN_FILES),scan_shift_tb) > $(SCAN_OWN)/shift.log 2>&1 \
	  || { grep -v ' 0 mismatches$$' $(SCAN_OWN)/shift.log | tail -20; exit 1; }
	grep -E '^(core|host) chain [0-9]+: length' $(SCAN_OWN)/shift.log
	grep -q '^SCAN PASS: 18 chains$$' $(SCAN_OWN)/shift.log
	grep '^SCAN PASS' $(SCAN_OWN)/shift.log

# Vt mix of the standard cells
own-vt: $(OWN_NETLIST) $(TECH)/tech.tcl signoff/scripts/vt_mix.tcl
	mkdir -p $(OWN_DIR)
	VT_TECH=$(TECH)/tech.tcl VT_NETLIST=$(OWN_NETLIST) VT_SLVT_MAX_PCT=$(OWN_SLVT_MAX_PCT) \
	  $(OWN_PNR) signoff/scripts/vt_mix.tcl > $(OWN_DIR)/vt_mix.log 2>&1 \
	  && status=0 || status=$$?; \
	grep -E '^(vt mix|VT MIX)' $(OWN_DIR)/vt_mix.log || tail -5 $(OWN_DIR)/vt_mix.log; \
	[ $$status -eq 0 ] && grep -q '^VT MIX PASS' $(OWN_DIR)/vt_mix.log

# outline, die area and utilization
own-outline: $(OWN_DB) signoff/scripts/outline.tcl
	mkdir -p $(OWN_DIR)
	OUTLINE_DB=$(OWN_DB) OUTLINE_ASPECT=$(OWN_ASPECT) \
	  OUTLINE_UTILIZATION_MAX_PCT=$(OWN_UTILIZATION_MAX_PCT) \
	  $(OWN_PNR) signoff/scripts/outline.tcl > $(OWN_DIR)/outline.log 2>&1 \
	  && status=0 || status=$$?; \
	grep -E '^(outline|pass|FAIL|OUTLINE)' $(OWN_DIR)/outline.log || tail -5 $(OWN_DIR)/outline.log; \
	[ $$status -eq 0 ] && grep -q '^OUTLINE PASS' $(OWN_DIR)/outline.log

# switching activity of the workload run on the netlist under check
ACTIVITY_OWN = $(OWN_DIR)/activity
OWN_ACTIVITY = $(ACTIVITY_OWN)/workload.saif
OWN_BENCH ?= tb/rre_ref_pkg.sv tb/rre_stim_pkg.sv tb/rre_tb.sv
ACTIVITY_FILES = $(OWN_MODELS) $(OWN_NETLIST) $(OWN_BENCH)

$(OWN_ACTIVITY): $(ACTIVITY_FILES)
	rm -rf $(ACTIVITY_OWN)
	mkdir -p $(ACTIVITY_OWN)
	$(call OWN_SIM_ACTIVITY,$(ACTIVITY_OWN),$(ACTIVITY_FILES),rre_tb,$(OWN_WORKLOAD_INSTANCE),$@) $(OWN_WORKLOAD) \
	  > $(ACTIVITY_OWN)/workload.log 2>&1 || { tail -20 $(ACTIVITY_OWN)/workload.log; exit 1; }
	last=$$(grep -v '^- ' $(ACTIVITY_OWN)/workload.log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	  [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(ACTIVITY_OWN)/workload.log \
	  || { echo "activity: the workload run did not pass, its last line: $$last"; exit 1; }
	grep -E '^(FIGURE|checked)' $(ACTIVITY_OWN)/workload.log
	test -s $@

# Static IR drop at every offset of the bump grid. Switching power takes the wire load of the
# typical extraction that finishing writes, so this check needs the final stage.
IR_OWN = $(OWN_DIR)/ir

own-ir: $(OWN_DB) $(OWN_SPEF_TT) $(OWN_ACTIVITY) $(TECH)/tech.tcl constraints/func.sdc $(SDC_FILES) flow/ir_drop.tcl \
  signoff/scripts/power_compare.py
	rm -rf $(IR_OWN)
	mkdir -p $(IR_OWN)
	CORE_PERIOD_PS=$(OWN_CORE_PERIOD_PS) IR_TECH=$(TECH)/tech.tcl IR_DB=$(OWN_DB) IR_SDC=constraints/func.sdc IR_SPEF=$(OWN_SPEF_TT) IR_OUT=$(IR_OWN) \
	  IR_MAX_PCT=$(OWN_IR_MAX_PCT) IR_SRAM_MW=$(OWN_SRAM_MW) IR_ACTIVITY=$(OWN_ACTIVITY) \
	  IR_ACTIVITY_SCOPE=$(subst .,/,$(OWN_WORKLOAD_INSTANCE)) IR_ACTIVITY_MIN_PCT=$(OWN_IR_ACTIVITY_MIN_PCT) \
	  IR_OFFSET_STEP=$(OWN_IR_OFFSET_STEP_UM) $(OWN_PNR) flow/ir_drop.tcl > $(IR_OWN)/ir_drop.log 2>&1 \
	  && status=0 || status=$$?; \
	grep -E '^(ir drop|IR DROP)' $(IR_OWN)/ir_drop.log || tail -5 $(IR_OWN)/ir_drop.log; \
	[ $$status -eq 0 ] && grep -q '^IR DROP PASS' $(IR_OWN)/ir_drop.log
	$(PYTHON) signoff/scripts/power_compare.py --own $(IR_OWN)/power.csv --signoff-report $(SIGNOFF_REPORT) \
	  --signoff-def $(BUILD)/$(OWN_STAGE)/$(TOP).def

# Workload power by group at the typical corner, beside the clock report of the same layout
POWER_OWN = $(OWN_DIR)/power

# The clock network at TT on the 1.0 GHz workload, no higher than release 2.0's
POWER_CLOCK_GOAL_MW_cyanite_rre = 2.581
POWER_CLOCK_GOAL_MW ?= $(POWER_CLOCK_GOAL_MW_$(OWN_LEVEL))

.PHONY: power-groups

power-groups: $(POWER_OWN)/groups.txt
	@clock=$$(awk '$$1 == "power_mw" && $$3 == "clock" { print $$NF }' $(POWER_OWN)/groups.txt); \
	[ -n "$$clock" ] || { echo "power-groups: no clock network figure in $(POWER_OWN)/groups.txt"; exit 1; }; \
	if [ -n "$(POWER_CLOCK_GOAL_MW)" ]; then \
	  awk -v clock=$$clock -v goal=$(POWER_CLOCK_GOAL_MW) 'BEGIN { exit !(clock <= goal) }' \
	    || { echo "power-groups: the clock network takes $$clock mW, over the goal of $(POWER_CLOCK_GOAL_MW) mW"; exit 1; }; \
	  echo "power-groups: the clock network takes $$clock mW, within the goal of $(POWER_CLOCK_GOAL_MW) mW"; \
	fi

$(POWER_OWN)/groups.txt: $(OWN_DB) $(OWN_SPEF_TT) $(OWN_ACTIVITY) $(TECH)/tech.tcl constraints/func.sdc flow/power_groups.tcl
	mkdir -p $(POWER_OWN)
	CORE_PERIOD_PS=$(OWN_CORE_PERIOD_PS) POWER_TECH=$(TECH)/tech.tcl POWER_DB=$(OWN_DB) POWER_SDC=constraints/func.sdc POWER_SPEF=$(OWN_SPEF_TT) \
	  POWER_ACTIVITY=$(OWN_ACTIVITY) POWER_ACTIVITY_SCOPE=$(subst .,/,$(OWN_WORKLOAD_INSTANCE)) POWER_REPORT=$@.new \
	  $(OWN_PNR) flow/power_groups.tcl > $(POWER_OWN)/groups.log 2>&1 \
	  || { rm -f $@.new; grep -v '^\[INFO' $(POWER_OWN)/groups.log | tail -5; exit 1; }
	mv $@.new $@
	cat $@

# Layer RC and path slack of the routed block, estimate against extraction. The estimate
# times the clock nets on the parasitics that global routing extracted for them.
RC_OWN = $(OWN_DIR)/rc
RC_DB = $(BUILD)/route/$(TOP).odb
RC_CLOCK_SPEF = $(BUILD)/route/global/clock.spef
# the flow's global-routing layer adjustments, taken at the block's lane count
RC_ADJUSTMENT = flow/route_adjustment.tcl
RC_ENV = CORE_PERIOD_PS=$(OWN_CORE_PERIOD_PS) RC_TECH=$(TECH)/tech.tcl RC_DB=$(RC_DB) RC_SDC=constraints/func.sdc RC_RC=$(OWN_RC) \
  RC_RULES=$(OWN_RULES) RC_OUT=$(RC_OWN) RC_ROUTE_ADJUSTMENT=$(RC_ADJUSTMENT) RC_LANES=$(LANES) RC_CLOCK_SPEF=$(RC_CLOCK_SPEF)
RC_JUDGE = $(PYTHON) signoff/scripts/rc_correlation.py --run $(RC_OWN) --fitted-out $(RC_OWN)/fitted_layer_rc.tcl \
  --rc-limit-pct $(OWN_RC_MAX_PCT) --slack-limit-ps $(OWN_SLACK_MAX_PS) --paths $(OWN_SLACK_PATHS)

# The fitted values are timed once more for information; the verdict is that of the flow's values.
own-rc: $(RC_DB) $(RC_CLOCK_SPEF) $(TECH)/tech.tcl constraints/func.sdc $(SDC_FILES) flow/rc_correlation.tcl $(RC_ADJUSTMENT) signoff/scripts/rc_correlation.py
	rm -rf $(RC_OWN)
	mkdir -p $(RC_OWN)
	$(RC_ENV) RC_STEP=measure $(OWN_PNR) flow/rc_correlation.tcl > $(RC_OWN)/measure.log 2>&1 \
	  || { grep -v '^\[' $(RC_OWN)/measure.log | tail -5; exit 1; }
	grep '^rc correlation:' $(RC_OWN)/measure.log
	$(RC_JUDGE) > $(RC_OWN)/judge.txt && status=0 || status=$$?; \
	if [ -s $(RC_OWN)/fitted_layer_rc.tcl ]; then \
	  $(RC_ENV) RC_STEP=refit RC_FITTED=$(RC_OWN)/fitted_layer_rc.tcl $(OWN_PNR) flow/rc_correlation.tcl \
	    > $(RC_OWN)/refit.log 2>&1 || { grep -v '^\[' $(RC_OWN)/refit.log | tail -5; exit 1; }; \
	  $(RC_JUDGE) --refit > $(RC_OWN)/judge.txt || true; \
	fi; \
	cat $(RC_OWN)/judge.txt; \
	[ $$status -eq 0 ] && grep -q '^RC CORRELATION PASS' $(RC_OWN)/judge.txt

# stage margins against the fall to sign-off, from the figures that each stage writes beside its database.
# The stages time the core clock at the flow's 909 ps. Every path that clk_core captures
# has absolute port delays and the same uncertainty at both grades, so at a level of
# another grade its slack is the stage's figure plus the difference of the periods.
SIGNOFF_REPORT = $(BUILD)/signoff/$(OWN_LEVEL)/report.json
STAGE_DATABASES = $(foreach stage,place cts route final,$(BUILD)/$(stage)/$(TOP).odb)

own-margins: $(STAGE_DATABASES) signoff/stage_margins.csv signoff/scripts/stage_margins.py
	$(PYTHON) signoff/scripts/stage_margins.py --margins signoff/stage_margins.csv \
	  --stage place=$(BUILD)/place/placement.txt --stage cts=$(BUILD)/cts/cts.txt --stage route=$(BUILD)/route/route.txt \
	  --signoff-report $(SIGNOFF_REPORT) --signoff-def $(BUILD)/$(OWN_STAGE)/$(TOP).def --final $(BUILD)/$(OWN_STAGE)/final.txt \
	  --final-stage $(OWN_FIGURES_STAGE) \
	  --clock-shift clk_core=$$(( $(OWN_CORE_PERIOD_PS) - $(FLOW_CORE_PERIOD_PS) )) --out $(OWN_DIR)/stage_margins.txt

# four-state reset check of the testbench, on the RTL of the level (an ECO's patched copy
# through OWN_XCHECK_RULE)
OWN_XCHECK_RULE ?=

own-xcheck:
	$(if $(OWN_XCHECK_RULE),$(MAKE) --no-print-directory $(OWN_XCHECK_RULE),$(MAKE) --no-print-directory -f tools/sim.mk xcheck LANES=$(LANES) SIM_BUILD=$(BUILD)/sim)

# floorplan and scan of the layout: macros, pins, regions, chains and their clock-gate groups
own-floorplan: check-floorplan
