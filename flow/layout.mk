# Layout stages from the floorplan to detailed placement

OPENROAD ?= openroad

LAYOUT_SDC = constraints/func.sdc
LAYOUT_RC = $(WIRE_MODEL)
LAYOUT_MODE_SDCS = constraints/func.sdc constraints/shift.sdc
LAYOUT_HOOKS = tools/layout_hooks.tcl
LAYOUT_ENV = LAYOUT_TECH=$(TECH)/tech.tcl LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_RC=$(LAYOUT_RC) \
  LAYOUT_MODE_SDCS="$(LAYOUT_MODE_SDCS)" LAYOUT_HOOKS=$(LAYOUT_HOOKS) CORE_PERIOD_PS=$(FLOW_CORE_PERIOD_PS) LAYOUT_LANES=$(LANES)
# Scripts and settings count by content through a stamp, so a new checkout of
# the same files does not run the layout again. Generated files count by date.
LAYOUT_SOURCES = flow/layout_setup.tcl $(LAYOUT_RC) $(SDC_FILES) tools/flow.mk
LAYOUT_COMMON = $(TECH_FILES)

FLOORPLAN_DIR = $(BUILD)/floorplan
SCAN_DIR = $(BUILD)/scan
GLOBAL_DIR = $(BUILD)/place/global
PLACE_DIR = $(BUILD)/place

.PHONY: floorplan scan-swap global-place place check-floorplan check-place spare-distances

floorplan: $(FLOORPLAN_DIR)/$(TOP).odb
scan-swap: $(SCAN_DIR)/$(TOP).odb
global-place: $(GLOBAL_DIR)/$(TOP).odb
place: $(PLACE_DIR)/$(TOP).odb $(PLACE_DIR)/layout.png

$(FLOORPLAN_DIR)/$(TOP).odb: $(SYNTH_NETLIST) $(call sources,floorplan,flow/floorplan.tcl flow/pins.tcl flow/pins_release_1_2.tsv flow/pdn.tcl $(LAYOUT_SOURCES)) $(LAYOUT_COMMON)
	mkdir -p $(FLOORPLAN_DIR)
	$(LAYOUT_ENV) LAYOUT_NETLIST=$(SYNTH_NETLIST) LAYOUT_OUT=$(FLOORPLAN_DIR) \
	  $(PNR) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	cat $(FLOORPLAN_DIR)/floorplan.txt

$(SCAN_DIR)/$(TOP).odb: $(FLOORPLAN_DIR)/$(TOP).odb $(call sources,scan_swap,flow/scan_swap.tcl $(LAYOUT_SOURCES)) $(LAYOUT_COMMON)
	mkdir -p $(SCAN_DIR)
	$(LAYOUT_ENV) LAYOUT_IN=$< LAYOUT_OUT=$(SCAN_DIR) \
	  $(PNR) flow/scan_swap.tcl 2>&1 | tee $(SCAN_DIR)/scan_swap.log

$(GLOBAL_DIR)/$(TOP).odb: $(SCAN_DIR)/$(TOP).odb $(call sources,global_place,flow/place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/spare_top_up.tcl flow/spare_plan.py $(LAYOUT_HOOKS) $(LAYOUT_SOURCES)) $(LAYOUT_COMMON)
	mkdir -p $(GLOBAL_DIR)
	$(LAYOUT_ENV) LAYOUT_IN=$< LAYOUT_OUT=$(GLOBAL_DIR) LAYOUT_CHAINS=$(PLACE_DIR)/scan_chains.txt LAYOUT_PYTHON=$(PYTHON) \
	  $(PNR) flow/place.tcl > $(GLOBAL_DIR)/place.log 2>&1 || { tail -20 $(GLOBAL_DIR)/place.log; exit 1; }
	grep -E '^(place|scan stitch|spare plan|spare cells|spare check|spare top-up):' $(GLOBAL_DIR)/place.log

$(PLACE_DIR)/$(TOP).odb: $(GLOBAL_DIR)/$(TOP).odb $(call sources,detail_place,flow/detail_place.tcl $(LAYOUT_SOURCES)) $(LAYOUT_COMMON)
	$(LAYOUT_ENV) LAYOUT_IN=$< LAYOUT_OUT=$(PLACE_DIR) \
	  $(PNR) flow/detail_place.tcl > $(PLACE_DIR)/detail_place.log 2>&1 || { tail -20 $(PLACE_DIR)/detail_place.log; exit 1; }
	cat $(PLACE_DIR)/placement.txt

$(PLACE_DIR)/$(TOP).def $(PLACE_DIR)/$(TOP).v $(PLACE_DIR)/scan_chains.txt $(PLACE_DIR)/layout_settings.txt: $(PLACE_DIR)/$(TOP).odb ;

$(PLACE_DIR)/layout.png: $(PLACE_DIR)/$(TOP).def $(call sources,picture,flow/picture.tcl)
	LAYOUT_TECH=$(TECH)/tech.tcl PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }

# The scan-swapped floorplan is held to the starting utilization, the placed design to the rest.
CHECK_ENV = CHECK_TECH=$(TECH)/tech.tcl CHECK_LIMITS=$(LEVEL_LIMITS) CHECK_LANES=$(LANES)

check-floorplan: $(SCAN_DIR)/$(TOP).def $(PLACE_DIR)/$(TOP).def flow/check_floorplan.tcl
	$(CHECK_ENV) CHECK_STAGE=floorplan CHECK_DEF=$(SCAN_DIR)/$(TOP).def \
	  $(OPENROAD) -exit -no_init -no_splash flow/check_floorplan.tcl 2>&1 | grep -v '^\[INFO ODB'
	$(CHECK_ENV) CHECK_STAGE=placed CHECK_DEF=$(PLACE_DIR)/$(TOP).def CHECK_CHAINS=$(PLACE_DIR)/scan_chains.txt \
	  CHECK_SETTINGS=$(PLACE_DIR)/layout_settings.txt \
	  $(OPENROAD) -exit -no_init -no_splash flow/check_floorplan.tcl 2>&1 | grep -v '^\[INFO ODB'

$(SCAN_DIR)/$(TOP).def: $(SCAN_DIR)/$(TOP).odb ;

# The placed design against every mode's constraints, its macros and its supplies. read_sdc
# only warns of an object that the design lacks, so the log is searched for those warnings.
CHECK_PLACE_SDC = constraints/func.sdc constraints/shift.sdc

check-place: $(PLACE_DIR)/$(TOP).odb flow/check_place.tcl $(LAYOUT_COMMON)
	mkdir -p $(BUILD)/check
	for sdc in $(CHECK_PLACE_SDC); do \
	  log=$(BUILD)/check/place_$$(basename $$sdc .sdc).log; \
	  $(LAYOUT_ENV) CHECK_DB=$(PLACE_DIR)/$(TOP).odb CHECK_SDC=$$sdc \
	    $(PNR) flow/check_place.tcl > $$log 2>&1 || { grep -v '^\[INFO' $$log | tail -40; exit 1; }; \
	  if grep -E 'STA-03[0-9][0-9]|STA-0471|not found' $$log; then \
	    echo "check place: $$sdc names an object that the design lacks"; exit 1; fi; \
	  grep '^check place:' $$log; \
	done

# Spare cells: the distance from every register and logic cell of the placed
# design to the nearest spare of each type, and from each register to the
# nearest cluster of its clock, which must be within the plan's 30 um
SPARE_REACH_UM = 30

spare-distances: $(PLACE_DIR)/spare_distances.txt

$(PLACE_DIR)/spare_distances.txt: $(PLACE_DIR)/$(TOP).def flow/spare_distances.py $(TECH)/lef/cells.lef
	$(PYTHON) flow/spare_distances.py --def $< --lef $(TECH)/lef/cells.lef --clocks $(GLOBAL_DIR)/spare_cells.tsv \
	  --limit-um $(SPARE_REACH_UM) --out $@.new
	mv $@.new $@
