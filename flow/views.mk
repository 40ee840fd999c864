# Hand-off views of the final block

# The release's final layout, or an ECO's, as the including makefile sets it
VIEWS_FROM ?= $(FINAL_DIR)
VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEW_CORNERS = ss tt ff
# Constraints by mode and speed grade: func at the specification's 1.0 GHz, func_1g1 at the
# 1.1 GHz grade (the period that the four-lane flow builds at), shift at 100 MHz. The
# six-lane derivative has no 1.1 GHz grade, and its flow builds at 1.0 GHz.
VIEW_MODES = func $(if $(filter cyanite_rre_1g1,$(LEVELS)),func_1g1) shift
VIEW_SDC_func = constraints/func.sdc
VIEW_PERIOD_PS_func = $(LEVEL_PERIOD_PS_cyanite_rre)
VIEW_SDC_func_1g1 = constraints/func.sdc
VIEW_PERIOD_PS_func_1g1 = $(LEVEL_PERIOD_PS_cyanite_rre_1g1)
VIEW_SDC_shift = constraints/shift.sdc
VIEW_PERIOD_PS_shift = $(FLOW_CORE_PERIOD_PS)
# the core clock's period that each mode's constraints must give
VIEW_CORE_CLOCK_PS_func = $(LEVEL_PERIOD_PS_cyanite_rre)
VIEW_CORE_CLOCK_PS_func_1g1 = $(LEVEL_PERIOD_PS_cyanite_rre_1g1)
VIEW_CORE_CLOCK_PS_shift = 10000
# the mode whose constraints the final stage wrote, and from which the timing models come
VIEW_FLOW_MODE = $(if $(filter cyanite_rre_1g1,$(LEVELS)),func_1g1,func)
VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v $(foreach mode,$(VIEW_MODES),_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))
VIEWS_COMMON = $(call sources,views,flow/views.tcl flow/layout_setup.tcl $(BACKEND_HOOKS)) $(TECH_FILES)
# The timing models' library is named after the level, so that the four-lane block's
# (cyanite_rre_ss) and the derivative's (cyanite_rre_l6_ss) can be read side by side,
# both with the cell cyanite_rre.
VIEWS_LIBRARY = $(firstword $(LEVELS))
VIEWS_ENV = $(LAYOUT_ENV) BACKEND_HOOKS=$(BACKEND_HOOKS) LAYOUT_IN=$(VIEWS_FROM)/$(TOP).odb VIEWS_LIBRARY=$(VIEWS_LIBRARY)

# The abstract that chip integration holds: pins, pin order, outline and blockages are
# release 2.1's, so every four-lane release since must write its LEF byte for byte. The
# six-lane derivative has no abstract of record yet.
VIEWS_LEF_SHA256_4 = ff1e3147cd2c97c2600682c7edf7fef5d4a1aa50b0a064e954efba9f5dd4afb6
VIEWS_LEF_SHA256 ?= $(VIEWS_LEF_SHA256_$(LANES))

# Warnings of an SDC line that matches nothing
SDC_UNMATCHED = STA-03[0-9][0-9]|STA-0471|not found

.PHONY: views views-check clean-views

views: $(VIEW_FILES)
	$(check_views)

# copies of the final stage
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_FROM)/$(TOP).gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(VIEWS_FROM)/$(TOP).v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_FROM)/$(TOP)_%.spef
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Constraints of one mode, written as the final stage writes the functional
# ones: both timing corners loaded, the SS parasitics read, propagated clocks,
# and the port budgets taken at the routed tree. The driving cell loses its
# library name, so that the file serves the Liberty of any corner.
DRIVER_LIBRARY = '/^set_driving_cell/s/ -library [^ ]+//'

define view_sdc
$(VIEWS_DIR)/$(TOP)_$(1).sdc: $(VIEW_SDC_$(1)) $(VIEWS_FROM)/$(TOP).odb $(VIEWS_FROM)/$(TOP)_ss.spef $(SDC_FILES) $(VIEWS_COMMON)
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) CORE_PERIOD_PS=$(VIEW_PERIOD_PS_$(1)) VIEWS_STEP=constraints VIEWS_MODE_SDC=$(VIEW_SDC_$(1)) \
	  VIEWS_SPEF=$(VIEWS_FROM)/$(TOP)_ss.spef VIEWS_OUT=$(VIEWS_WORK)/$(1).sdc $(STA) flow/views.tcl \
	  > $(VIEWS_WORK)/constraints_$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/constraints_$(1).log; exit 1; }
	if grep -E '$(SDC_UNMATCHED)' $(VIEWS_WORK)/constraints_$(1).log; then \
	  echo "views: the $(1) constraints name an object that the design lacks"; exit 1; fi
	sed -E $(DRIVER_LIBRARY) $(VIEWS_WORK)/$(1).sdc > $$@
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc,$(mode))))

# The timing models are written without port drivers, since the clock port's
# driving cell would otherwise be counted into every arc.
$(VIEWS_WORK)/model.sdc: $(VIEWS_DIR)/$(TOP)_$(VIEW_FLOW_MODE).sdc
	mkdir -p $(VIEWS_WORK)
	grep -v '^set_driving_cell' $< > $@

# abstract
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_FROM)/$(TOP).odb $(VIEWS_COMMON)
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) VIEWS_STEP=abstract VIEWS_OUT=$@ \
	  $(PNR) flow/views.tcl > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }

# timing model of one corner
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_FROM)/$(TOP).odb $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_WORK)/model.sdc $(VIEWS_COMMON)
	$(VIEWS_ENV) VIEWS_STEP=model VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_WORK)/model.sdc \
	  VIEWS_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef VIEWS_OUT=$@ \
	  $(STA) flow/views.tcl > $(VIEWS_WORK)/model_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/model_$*.log; exit 1; }
	if grep -E '$(SDC_UNMATCHED)' $(VIEWS_WORK)/model_$*.log; then \
	  echo "views: the model's constraints name an object that the design lacks"; exit 1; fi

# Read-back of every view. Nothing is rebuilt here, so a missing view fails.
# scan_en is held by case analysis in the functional mode and has no arc in
# the models. The reset pins are bound in context by a path delay that no
# model arc can carry, so their arcs are printed and not compared.
VIEWS_CHECK_ENV = $(LAYOUT_ENV) BACKEND_HOOKS=$(BACKEND_HOOKS) VIEWS_DIR=$(VIEWS_DIR) VIEWS_LIBRARY=$(VIEWS_LIBRARY) CHECK_UNTIMED=scan_en \
  CHECK_ASYNCHRONOUS="rst_core_n rst_host_n"
VIEWS_CHECK_DIR = $(VIEWS_WORK)/check

# Models against in-context timing. The tolerance covers the linear load
# interpolation of the models' output tables and their 0.01 ps rounding, and
# stays well under the 8 ps hold uncertainty.
ARC_CORNERS = $(VIEW_CORNERS)
ARC_TOLERANCE_PS = 2

define check_views
for file in $(VIEW_FILES); do \
  test -s $$file || { echo "views-check: $$file is missing or empty"; exit 1; }; \
done
found=$$(sha256sum $(VIEWS_DIR)/$(TOP).lef | cut -d' ' -f1); \
if [ -z "$(VIEWS_LEF_SHA256)" ]; then \
  echo "views check: no abstract of record at LANES = $(LANES), the LEF is new (sha256 $$found)"; \
else \
  [ "$$found" = "$(VIEWS_LEF_SHA256)" ] \
    || { echo "views-check: the LEF has sha256 $$found, not the abstract's $(VIEWS_LEF_SHA256)"; exit 1; }; \
  echo "views check: the LEF is the abstract of record (sha256 $(VIEWS_LEF_SHA256))"; \
fi
mkdir -p $(VIEWS_CHECK_DIR)
sed -E $(DRIVER_LIBRARY) $(VIEWS_FROM)/$(TOP).sdc | cmp -s - $(VIEWS_DIR)/$(TOP)_$(VIEW_FLOW_MODE).sdc \
  || { echo "views-check: the $(VIEW_FLOW_MODE) constraints differ from those of the final stage"; exit 1; }
echo "views check: $(VIEW_FLOW_MODE) constraints equal those of the final stage"
for entry in $(foreach mode,$(VIEW_MODES),$(mode):$(VIEW_CORE_CLOCK_PS_$(mode))); do \
  mode=$${entry%%:*}; period=$${entry#*:}; \
  count=$$(grep -Ec "^create_clock -name clk_core -period $$period(\.0+)? " $(VIEWS_DIR)/$(TOP)_$$mode.sdc || true); \
  [ -n "$$period" ] && [ "$$count" = 1 ] || { echo "views-check: the $$mode constraints do not give clk_core $$period ps"; exit 1; }; \
  echo "views check: $$mode constraints give clk_core $$period ps"; \
done
$(KLAYOUT) -zz -rd gds=$(VIEWS_DIR)/$(TOP).gds -rd lef=$(VIEWS_DIR)/$(TOP).lef -rd top=$(TOP) \
  -r flow/check_gds.py > $(VIEWS_CHECK_DIR)/gds.log 2>&1 || { tail -20 $(VIEWS_CHECK_DIR)/gds.log; exit 1; }
cat $(VIEWS_CHECK_DIR)/gds.log
$(KLAYOUT) -zz -rd gds=$(VIEWS_DIR)/$(TOP).gds -rd lef=$(VIEWS_DIR)/$(TOP).lef -rd def_file=$(VIEWS_FROM)/$(TOP).def \
  -rd lyt=$(KIT)/KLayout/asap7.lyt -rd top=$(TOP) -r flow/check_pins.py > $(VIEWS_CHECK_DIR)/pins.log 2>&1 \
  || { grep '^views check:' $(VIEWS_CHECK_DIR)/pins.log | tail -20 || tail -20 $(VIEWS_CHECK_DIR)/pins.log; exit 1; }
grep '^views check:' $(VIEWS_CHECK_DIR)/pins.log
grep -q '^views check: pins passed$$' $(VIEWS_CHECK_DIR)/pins.log
for corner in $(VIEW_CORNERS); do \
  for mode in $(VIEW_MODES); do \
    log=$(VIEWS_CHECK_DIR)/layout_$${corner}_$$mode.log; \
    $(VIEWS_CHECK_ENV) CHECK_STEP=layout CHECK_CORNER=$$corner CHECK_MODE=$$mode \
      $(STA) flow/views_check.tcl > $$log 2>&1 || { grep -v '^\[INFO' $$log | tail -20; exit 1; }; \
    if grep -E '$(SDC_UNMATCHED)' $$log; then \
      echo "views-check: the $$mode constraints name an object that the netlist lacks"; exit 1; fi; \
    grep '^views check:' $$log; \
  done; \
  log=$(VIEWS_CHECK_DIR)/model_$$corner.log; \
  $(VIEWS_CHECK_ENV) CHECK_STEP=model CHECK_CORNER=$$corner \
    $(STA) flow/views_check.tcl > $$log 2>&1 || { grep -v '^\[INFO' $$log | tail -20; exit 1; }; \
  grep '^views check:' $$log; \
done
for corner in $(ARC_CORNERS); do \
  table=$(VIEWS_CHECK_DIR)/context_$$corner.txt; \
  for step in context arcs; do \
    log=$(VIEWS_CHECK_DIR)/$${step}_$$corner.log; \
    $(VIEWS_CHECK_ENV) CHECK_STEP=$$step CHECK_CORNER=$$corner CHECK_MODEL_SDC=$(VIEWS_WORK)/model.sdc \
      CHECK_TIMES=$$table CHECK_WORK=$(VIEWS_CHECK_DIR) CHECK_ARC_TOLERANCE_PS=$(ARC_TOLERANCE_PS) \
      $(STA) flow/views_check.tcl > $$log 2>&1 || { grep -v '^\[INFO' $$log | tail -20; exit 1; }; \
    if grep -E '$(SDC_UNMATCHED)' $$log; then \
      echo "views-check: the model constraints name an object that the netlist lacks"; exit 1; fi; \
    grep '^views check:' $$log; \
  done; \
done
$(VIEWS_CHECK_ENV) CHECK_STEP=corners CHECK_CORNERS="$(VIEW_CORNERS)" \
  $(STA) flow/views_check.tcl > $(VIEWS_CHECK_DIR)/corners.log 2>&1 \
  || { tail -20 $(VIEWS_CHECK_DIR)/corners.log; exit 1; }
grep '^views check:' $(VIEWS_CHECK_DIR)/corners.log
endef

views-check:
	$(check_views)

clean-views:
	rm -rf $(VIEWS_DIR)
