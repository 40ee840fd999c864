# Layout stages after placement: clock tree, global and detailed routing, ECO and finishing

include tools/backend_tools.mk

KLAYOUT ?= klayout
BACKEND_ENV = $(LAYOUT_ENV) BACKEND_HOOKS=$(BACKEND_HOOKS)
BACKEND_SOURCES = flow/backend_setup.tcl $(BACKEND_HOOKS) tools/backend_tools.mk $(LAYOUT_SOURCES)
BACKEND_COMMON = $(LAYOUT_COMMON)
CLOCK_CORNERS = ss tt ff

CTS_DIR = $(BUILD)/cts
GLOBAL_ROUTE_DIR = $(BUILD)/route/global
ROUTE_DIR = $(BUILD)/route
ECO_DIR = $(BUILD)/eco
FINAL_DIR = $(BUILD)/final
FINAL_VIEWS = $(addprefix $(FINAL_DIR)/$(TOP),.def .v .sdc $(foreach corner,$(CLOCK_CORNERS),_$(corner).spef))

# Sign-off's parasitics for the ECO, and the slack (ps) below which it mends an end
ECO_SPEF_SS ?=
ECO_SPEF_FF ?=
ECO_SETUP_MARGIN ?= 0
# The repair after routing leaves hold at about its 3 ps margin, and the first
# 1.1 GHz layout read +3.9 ps at FF in sign-off, on host bus inputs whose
# registers sit 21 ps apart on one leaf level. The ECO lifts every end under
# 8 ps, one hold uncertainty, so that the block keeps room at its ports for the
# chip's own extraction.
ECO_HOLD_MARGIN ?= 8

.PHONY: cts global-route route eco final backend-figures clean-backend

cts: $(CTS_DIR)/$(TOP).odb $(foreach corner,$(CLOCK_CORNERS),$(CTS_DIR)/clock_$(corner).txt)
global-route: $(GLOBAL_ROUTE_DIR)/$(TOP).odb
route: $(ROUTE_DIR)/$(TOP).odb
eco: $(ECO_DIR)/$(TOP).odb
final: $(FINAL_VIEWS) $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/layout.png \
  $(foreach corner,$(CLOCK_CORNERS),$(FINAL_DIR)/clock_$(corner).txt)

# Run a stage script: $(call run_stage,script,input database,output folder,log name,extra environment)
run_stage = mkdir -p $(3) && $(BACKEND_ENV) LAYOUT_IN=$(2) LAYOUT_OUT=$(3) $(5) \
  $(PNR) $(1) > $(3)/$(4).log 2>&1 || { tail -20 $(3)/$(4).log; exit 1; }

# Overflow from the last congestion table of a global routing log
overflow = awk '/Final congestion report/ { table = 1 } table && /^Total/ { value = $$NF; table = 0 } \
  END { if (value == "") exit 1; print "overflow", value }' $(1) >> $(2)

# clock tree
$(CTS_DIR)/$(TOP).odb: $(PLACE_DIR)/$(TOP).odb $(call sources,cts,flow/cts.tcl $(BACKEND_SOURCES)) $(BACKEND_COMMON)
	$(call run_stage,flow/cts.tcl,$<,$(CTS_DIR),cts)
	cat $(CTS_DIR)/cts.txt

$(CTS_DIR)/$(TOP).def $(CTS_DIR)/$(TOP).v: $(CTS_DIR)/$(TOP).odb ;

$(CTS_DIR)/early_clock_gates.txt: $(CTS_DIR)/$(TOP).odb ;

$(CTS_DIR)/clock_%.txt: $(CTS_DIR)/$(TOP).odb $(CTS_DIR)/early_clock_gates.txt $(call sources,clock_report,flow/clock_report.tcl $(BACKEND_SOURCES)) $(BACKEND_COMMON)
	$(BACKEND_ENV) LAYOUT_IN=$< CLOCK_CORNER=$* CLOCK_REPORT=$@ CLOCK_EARLY_GATES=$(CTS_DIR)/early_clock_gates.txt \
	  $(STA) flow/clock_report.tcl > $(CTS_DIR)/clock_$*.log 2>&1 || { tail -20 $(CTS_DIR)/clock_$*.log; exit 1; }
	cat $@

# global routing, whose overflow must be zero before detailed routing starts
$(GLOBAL_ROUTE_DIR)/$(TOP).odb: $(CTS_DIR)/$(TOP).odb $(call sources,global_route,flow/route.tcl flow/route_adjustment.tcl $(BACKEND_SOURCES)) $(BACKEND_COMMON)
	$(call run_stage,flow/route.tcl,$<,$(GLOBAL_ROUTE_DIR),global_route,ROUTE_STEP=global)
	$(call overflow,$(GLOBAL_ROUTE_DIR)/global_route.log,$(GLOBAL_ROUTE_DIR)/global_route.txt)
	cat $(GLOBAL_ROUTE_DIR)/global_route.txt
	test "$$(awk '$$1 == "overflow" { print $$2 }' $(GLOBAL_ROUTE_DIR)/global_route.txt)" = 0

# Detailed routing and repair on extracted wires. Routing starts only when the
# global routes miss setup by no more than 2% of the core period, which the
# repair after routing can still close.
ROUTE_START_WNS_PS = -20

$(ROUTE_DIR)/$(TOP).odb: $(GLOBAL_ROUTE_DIR)/$(TOP).odb $(call sources,route,flow/route.tcl flow/route_adjustment.tcl $(BACKEND_SOURCES)) $(BACKEND_COMMON)
	awk -v least=$(ROUTE_START_WNS_PS) '$$1 == "setup_wns_ps" && $$4 < least { bad = 1; \
	  print "route: setup slack on the global routes is", $$4, "ps on", $$3, "at", $$2 ", under", least } \
	  END { exit bad }' \
	  $(GLOBAL_ROUTE_DIR)/global_route.txt
	$(call run_stage,flow/route.tcl,$<,$(ROUTE_DIR),route,ROUTE_STEP=detail)
	cat $(ROUTE_DIR)/route.txt

# ECO on the routed database; it passes the database on unchanged when nothing
# fails. Its stamp follows the parasitics and margins given to it. Without
# sign-off's own files, it times the routed DEF as extracted the way sign-off
# extracts (flow/extract.tcl), so that its hold margin holds in sign-off's timing.
ECO_STAMP := $(call stamp,eco,flow/eco.tcl $(ECO_SPEF_SS) $(ECO_SPEF_FF),$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))
ECO_EXTRACTED = $(if $(ECO_SPEF_SS)$(ECO_SPEF_FF),,$(ECO_DIR)/extract/routed.spef)

$(ECO_DIR)/extract/routed.spef: $(ROUTE_DIR)/$(TOP).odb $(call sources,extract,flow/extract.tcl) $(TECH)/lef/tech.lef $(TECH)/lef/cells.lef
	mkdir -p $(dir $@)
	EXTRACT_TECH_LEF=$(TECH)/lef/tech.lef EXTRACT_CELLS_LEF=$(TECH)/lef/cells.lef EXTRACT_DEF=$(ROUTE_DIR)/$(TOP).def \
	  EXTRACT_PLATFORM_RC=$(KIT)/setRC.tcl EXTRACT_RULES=$(KIT)/rcx_patterns.rules EXTRACT_SPEF=$@.new \
	  $(OPENROAD) -exit -no_init -no_splash flow/extract.tcl > $(dir $@)extract.log 2>&1 \
	  || { tail -20 $(dir $@)extract.log; exit 1; }
	grep '^extract:' $(dir $@)extract.log
	mv $@.new $@

$(ECO_DIR)/$(TOP).odb: $(ROUTE_DIR)/$(TOP).odb $(ECO_STAMP) $(call sources,eco_scripts,$(BACKEND_SOURCES)) $(BACKEND_COMMON) $(ECO_SPEF_SS) $(ECO_SPEF_FF) $(ECO_EXTRACTED)
	$(call run_stage,flow/eco.tcl,$<,$(ECO_DIR),eco,ECO_SPEF_SS=$(or $(ECO_SPEF_SS),$(ECO_EXTRACTED)) \
	  ECO_SPEF_FF=$(or $(ECO_SPEF_FF),$(ECO_EXTRACTED)) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN))
	cat $(ECO_DIR)/eco.txt

# fill, final views and parasitics
$(FINAL_DIR)/$(TOP).odb: $(ECO_DIR)/$(TOP).odb $(call sources,finish,flow/finish.tcl $(BACKEND_SOURCES)) $(BACKEND_COMMON)
	$(call run_stage,flow/finish.tcl,$<,$(FINAL_DIR),finish)
	cat $(FINAL_DIR)/final.txt

$(FINAL_VIEWS): $(FINAL_DIR)/$(TOP).odb ;

# sign-off's bound on the port registers' offset from the mean arrival, 5% of the period
CLOCK_PORT_OFFSET_MAX_PS = $(shell echo "$(FLOW_CORE_PERIOD_PS) * 0.05" | bc -l)

$(FINAL_DIR)/clock_%.txt: $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP)_%.spef $(CTS_DIR)/early_clock_gates.txt $(call sources,clock_report,flow/clock_report.tcl $(BACKEND_SOURCES)) $(BACKEND_COMMON)
	$(BACKEND_ENV) LAYOUT_IN=$< CLOCK_CORNER=$* CLOCK_SPEF=$(FINAL_DIR)/$(TOP)_$*.spef CLOCK_REPORT=$@ \
	  CLOCK_EARLY_GATES=$(CTS_DIR)/early_clock_gates.txt CLOCK_PORT_OFFSET_MAX_PS=$(CLOCK_PORT_OFFSET_MAX_PS) \
	  $(STA) flow/clock_report.tcl > $(FINAL_DIR)/clock_$*.log 2>&1 || { tail -20 $(FINAL_DIR)/clock_$*.log; exit 1; }
	cat $@

# GDS: the final DEF streamed with the platform's layer map, the kit's cell
# layouts merged in as instances, and the SRAMs as the platform gives them
GDS_CELLS = $(foreach flavour,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).def $(call sources,merge_gds,flow/merge_gds.py) $(TECH)/lef/tech.lef $(TECH)/lef/cells.lef
	$(KLAYOUT) -zz -rd design_def=$< -rd out=$@ -rd top=$(TOP) -rd tech=$(KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(TECH)/lef/tech.lef $(TECH)/lef/cells.lef)" -rd gds="$(GDS_CELLS)" \
	  -rd allow_empty='fakeram_.*' -r flow/merge_gds.py > $(FINAL_DIR)/gds.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	tail -1 $(FINAL_DIR)/gds.log

$(FINAL_DIR)/layout.png: $(FINAL_DIR)/$(TOP).def $(call sources,picture,flow/picture.tcl)
	LAYOUT_TECH=$(TECH)/tech.tcl PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }

# Hold buffers by class, in a stage's database (HOLD_STAGE) or in any other
# database given as HOLD_DB, with its report as HOLD_REPORT
HOLD_STAGE ?= final
HOLD_DB ?= $(BUILD)/$(HOLD_STAGE)/$(TOP).odb
HOLD_REPORT ?= $(BUILD)/$(HOLD_STAGE)/hold_buffers.txt

.PHONY: hold-report

hold-report: flow/hold_report.tcl flow/layout_setup.tcl $(TECH)/tech.tcl
	rm -f $(HOLD_REPORT)
	test -f $(HOLD_DB) || { echo "hold report: no database $(HOLD_DB)"; exit 1; }
	mkdir -p $(dir $(HOLD_REPORT))
	LAYOUT_TECH=$(TECH)/tech.tcl HOLD_DB=$(HOLD_DB) HOLD_REPORT=$(HOLD_REPORT) \
	  $(PNR) flow/hold_report.tcl > $(basename $(HOLD_REPORT)).log 2>&1 \
	  || { grep -v '^\[INFO' $(basename $(HOLD_REPORT)).log | tail -5; exit 1; }
	cat $(HOLD_REPORT)

# Figures of every stage, one 'stage key ...' line each
backend-figures:
	@for file in $(CTS_DIR)/cts.txt $(CTS_DIR)/clock_*.txt $(GLOBAL_ROUTE_DIR)/global_route.txt \
	  $(ROUTE_DIR)/route.txt $(ECO_DIR)/eco.txt $(FINAL_DIR)/final.txt $(FINAL_DIR)/clock_*.txt; do \
	  test -f $$file || { echo "backend-figures: $$file is missing" >&2; exit 1; }; \
	  stage=$$(basename $$(dirname $$file))/$$(basename $$file .txt); \
	  sed "s|^|$$stage |" $$file; \
	done

clean-backend:
	rm -rf $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(FINAL_DIR) $(BUILD)/stamps/eco

# Setup endpoints of the placed or clock tree database by unit and cause: every endpoint
# with less than PATHS_SLACK_MAX_PS of slack at SS, by default a tenth of the flow's period
.PHONY: path-classes
PATHS_STAGE ?= cts
PATHS_SLACK_MAX_PS ?= $(shell echo $$(( $(FLOW_CORE_PERIOD_PS) / 10 )))
PATHS_DIR = $(BUILD)/paths

path-classes: flow/path_report.tcl flow/path_classes.py
	test -f $(BUILD)/$(PATHS_STAGE)/$(TOP).odb || { echo "path classes: no database $(BUILD)/$(PATHS_STAGE)/$(TOP).odb"; exit 1; }
	mkdir -p $(PATHS_DIR)
	$(BACKEND_ENV) LAYOUT_IN=$(BUILD)/$(PATHS_STAGE)/$(TOP).odb PATHS_STAGE=$(PATHS_STAGE) \
	  PATHS_SLACK_MAX_PS=$(PATHS_SLACK_MAX_PS) PATHS_OUT=$(PATHS_DIR)/$(PATHS_STAGE).rpt \
	  $(STA) flow/path_report.tcl > $(PATHS_DIR)/$(PATHS_STAGE).log 2>&1 \
	  || { grep -v '^\[' $(PATHS_DIR)/$(PATHS_STAGE).log | tail -5; exit 1; }
	grep '^path report:' $(PATHS_DIR)/$(PATHS_STAGE).log
	$(PYTHON) flow/path_classes.py --report $(PATHS_DIR)/$(PATHS_STAGE).rpt --stage $(PATHS_STAGE) \
	  --limit-ps $(PATHS_SLACK_MAX_PS) --out $(PATHS_DIR)/$(PATHS_STAGE).txt \
	  --endpoints $$(sed -n 's/^path report: \([0-9]*\) endpoints.*/\1/p' $(PATHS_DIR)/$(PATHS_STAGE).log)
