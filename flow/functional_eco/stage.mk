# Functional ECO: a changed RTL taken into a routed, signed-off database
#
# Proven at release 1.3 (ECO 1 of Cyanite-RRE), where these rules ran as the ECO's own
# make file; the flow guide gives the commit. A block that takes a functional ECO sets
#   FECO_NAME    the ECO's name, which names its build folder and its cells (eco1)
#   FECO_START   the signed-off layout it starts from, without suffix ($(BUILD)/final/$(TOP))
#   FECO_NEW     the netlist synthesized from the changed RTL, with the release's script
#   FECO_HOLD    inputs held in both netlists (scan_en=0), FECO_IGNORE outputs left out
# and then runs make feco-final. The stages:
#   derive: the points whose logic changed, and the patch that copies the new logic in
#     (derive_patch.py, which simulates both netlists on the same random values)
#   edit: the patch applied, dead logic swept, new cells placed with every start cell
#     locked, their nets repaired and routed incrementally (edit.tcl)
#   eco: the release's timing ECO on the routed result, which passes it on unchanged
#     when nothing misses
#   final: fill, final views, parasitics and GDS, as in the release
#   except: the [frozen] except list of the ECO's sign-off level, written from the
#     cells that the edit swept (frozen_except.py)
# The head of this project does not set FECO_NEW, so neither make signoff nor CI runs
# these rules.

ifneq ($(strip $(FECO_NEW)),)

FECO_NAME ?= eco1
FECO_START ?= $(BUILD)/final/$(TOP)
FECO_HOLD ?= scan_en=0
FECO_IGNORE ?= scan_out*
FECO_DIR = $(BUILD)/$(FECO_NAME)
FECO_DERIVE_DIR = $(FECO_DIR)/derive
FECO_EDIT_DIR = $(FECO_DIR)/edit
FECO_ECO_DIR = $(FECO_DIR)/eco
FECO_FINAL_DIR = $(FECO_DIR)/final
FECO_FINAL_VIEWS = $(addprefix $(FECO_FINAL_DIR)/$(TOP),.def .v .sdc $(foreach corner,$(CLOCK_CORNERS),_$(corner).spef))
FECO_DERIVE = $(PYTHON) flow/functional_eco/derive_patch.py

.PHONY: feco-derive feco-edit feco-eco feco-final feco-except

feco-derive: $(FECO_DERIVE_DIR)/patch.tcl
feco-edit: $(FECO_EDIT_DIR)/$(TOP).odb
feco-eco: $(FECO_ECO_DIR)/$(TOP).odb
feco-final: $(FECO_FINAL_VIEWS) $(FECO_FINAL_DIR)/$(TOP).gds $(FECO_FINAL_DIR)/layout.png
feco-except: $(FECO_EDIT_DIR)/frozen_except.toml

$(FECO_DERIVE_DIR)/patch.tcl: $(FECO_NEW) $(FECO_START).v $(FECO_START).def \
  $(call sources,$(FECO_NAME)_derive,flow/functional_eco/derive_patch.py) $(TECH)/lib/tt.lib
	mkdir -p $(FECO_DERIVE_DIR)
	$(FECO_DERIVE) $(foreach lib,tt fakeram_256x128 fakeram_256x64,--liberty $(TECH)/lib/$(lib).lib) \
	  --start $(FECO_START).v --def $(FECO_START).def --new $(FECO_NEW) \
	  $(addprefix --hold ,$(FECO_HOLD)) $(foreach port,$(FECO_IGNORE),--ignore-port '$(port)') --prefix $(FECO_NAME) \
	  --tcl $@.new --report $(FECO_DERIVE_DIR)/patch.txt
	mv $@.new $@

$(FECO_EDIT_DIR)/$(TOP).odb: $(FECO_START).odb $(FECO_DERIVE_DIR)/patch.tcl \
  $(call sources,$(FECO_NAME)_edit,flow/functional_eco/edit.tcl $(BACKEND_SOURCES)) $(BACKEND_COMMON)
	rm -rf $(FECO_EDIT_DIR)
	$(call run_stage,flow/functional_eco/edit.tcl,$<,$(FECO_EDIT_DIR),edit,ECO_PATCH=$(FECO_DERIVE_DIR)/patch.tcl)
	cat $(FECO_EDIT_DIR)/edit.txt

$(FECO_EDIT_DIR)/frozen_except.toml: $(FECO_EDIT_DIR)/$(TOP).odb flow/functional_eco/frozen_except.py
	$(PYTHON) flow/functional_eco/frozen_except.py --swept $(FECO_EDIT_DIR)/swept.txt --out $@

$(FECO_ECO_DIR)/$(TOP).odb: $(FECO_EDIT_DIR)/$(TOP).odb $(call sources,$(FECO_NAME)_eco,flow/eco.tcl $(BACKEND_SOURCES)) $(BACKEND_COMMON)
	$(call run_stage,flow/eco.tcl,$<,$(FECO_ECO_DIR),eco)
	cat $(FECO_ECO_DIR)/eco.txt

$(FECO_FINAL_DIR)/$(TOP).odb: $(FECO_ECO_DIR)/$(TOP).odb $(call sources,$(FECO_NAME)_finish,flow/finish.tcl $(BACKEND_SOURCES)) $(BACKEND_COMMON)
	$(call run_stage,flow/finish.tcl,$<,$(FECO_FINAL_DIR),finish)
	cat $(FECO_FINAL_DIR)/final.txt

$(FECO_FINAL_VIEWS): $(FECO_FINAL_DIR)/$(TOP).odb ;

$(FECO_FINAL_DIR)/$(TOP).gds: $(FECO_FINAL_DIR)/$(TOP).def $(call sources,merge_gds,flow/merge_gds.py) $(TECH)/lef/tech.lef $(TECH)/lef/cells.lef
	$(KLAYOUT) -zz -rd design_def=$< -rd out=$@ -rd top=$(TOP) -rd tech=$(KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(TECH)/lef/tech.lef $(TECH)/lef/cells.lef)" -rd gds="$(GDS_CELLS)" \
	  -rd allow_empty='fakeram_.*' -r flow/merge_gds.py > $(FECO_FINAL_DIR)/gds.log 2>&1 \
	  || { tail -20 $(FECO_FINAL_DIR)/gds.log; exit 1; }
	tail -1 $(FECO_FINAL_DIR)/gds.log

$(FECO_FINAL_DIR)/layout.png: $(FECO_FINAL_DIR)/$(TOP).def $(call sources,picture,flow/picture.tcl)
	LAYOUT_TECH=$(TECH)/tech.tcl PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash flow/picture.tcl > $(FECO_FINAL_DIR)/picture.log 2>&1 \
	  || { tail -20 $(FECO_FINAL_DIR)/picture.log; exit 1; }

endif
