# Metal-only ECO: a changed RTL taken onto the spare cells of a routed, signed-off layout
#
# The rules exist only when MECO_NEW names the netlist of the changed RTL. The head
# sets none, so neither make signoff nor CI runs them.

ifneq ($(strip $(MECO_NEW)),)

MECO_NAME ?= meco
MECO_START ?= $(BUILD)/final/$(TOP)
MECO_HOLD ?= scan_en=0
MECO_IGNORE ?= scan_out*
MECO_SPARE_PREFIX ?= spare_
MECO_RELEASE_LIMIT ?= 0

# Random patterns of the derivation. At the functional stage's 4,096 a
# development change paired five points with start nets that differ on rare
# inputs, and at 65,536 one, which the simulation of the result showed.
MECO_PATTERNS ?= 262144

# Clusters stand 20 to 30 um apart, so 60 um takes in the clusters around a
# patch and the next ring of them.
MECO_REACH_UM ?= 60

# A moved spare clock pin adds its wire to a leaf net of the tree, whose other
# registers see the load: 20 um is about 3.4 fF (0.17 fF/um in the wire model).
MECO_CLOCK_REACH_UM ?= 20

# Register values under which the change shows, for logic that random values
# seldom reach (derive_patch.py --scenarios); none by default.
MECO_SCENARIOS ?=

# The stage's own scripts count by content, as the layout's do.
MECO_SPARES_STAMP := $(call stamp,$(MECO_NAME)_spares,flow/metal_eco/spares.py flow/functional_eco/derive_patch.py,)
MECO_REMAP_STAMP := $(call stamp,$(MECO_NAME)_remap,tools/spare_remap.tcl tools/flow.mk,)
MECO_NETS_STAMP := $(call stamp,$(MECO_NAME)_def_nets,flow/metal_eco/def_nets.py,)
MECO_EQUIV_STAMP := $(call stamp,$(MECO_NAME)_equiv,tools/equiv.py,)
MECO_SLACK_STAMP := $(call stamp,$(MECO_NAME)_touched_slack,flow/metal_eco/touched_slack.tcl,)

MECO_DIR = $(BUILD)/$(MECO_NAME)
MECO_DERIVE_DIR = $(MECO_DIR)/derive
MECO_MAP_DIR = $(MECO_DIR)/map
MECO_EDIT_DIR = $(MECO_DIR)/edit
MECO_ROUTE_DIR = $(MECO_DIR)/route
MECO_FINAL_DIR = $(MECO_DIR)/final
MECO_EQUIV_DIR = $(MECO_DIR)/equiv
MECO_FINAL_VIEWS = $(addprefix $(MECO_FINAL_DIR)/$(TOP),.def .v .sdc $(foreach corner,$(CLOCK_CORNERS),_$(corner).spef))
MECO_LIBS = $(foreach lib,tt fakeram_256x128 fakeram_256x64,--liberty $(TECH)/lib/$(lib).lib)
MECO_SPARES = $(PYTHON) flow/metal_eco/spares.py
MECO_NETS = $(PYTHON) flow/metal_eco/def_nets.py
TECH_TIE_LOW = TIELOx1_ASAP7_75t_L L
TECH_TIE_HIGH = TIEHIx1_ASAP7_75t_L H

# Wall time of a step, appended to the ECO's list of step times:
# $(call meco_timed,step,commands)
meco_timed = started=$$(date +%s.%N); $(2); mkdir -p $(MECO_DIR); \
  awk -v step=$(1) -v started=$$started -v ended=$$(date +%s.%N) \
  'BEGIN { printf "step_seconds %s %.1f\n", step, ended - started }' >> $(MECO_DIR)/times.txt

.PHONY: meco-derive meco-map meco-edit meco-route meco-final meco-check-reach meco-check-clock-reach meco-check-start

meco-derive: $(MECO_DERIVE_DIR)/patch.tcl
meco-map: $(MECO_MAP_DIR)/edit.tcl
meco-edit: $(MECO_EDIT_DIR)/patched.def
meco-route: $(MECO_ROUTE_DIR)/spliced.def
meco-final: $(MECO_FINAL_VIEWS) $(MECO_FINAL_DIR)/$(TOP).gds $(MECO_EQUIV_DIR)/final.pass $(MECO_DIR)/meco.txt

# Setup slack of every start net at SS and the flow's 1.1 GHz period, by
# which the derivation ranks its rectification points
MECO_NET_SLACK = $(MECO_DERIVE_DIR)/net_slack.txt

$(MECO_NET_SLACK): $(MECO_START).odb $(MECO_START)_ss.spef \
  $(call sources,$(MECO_NAME)_net_slack,flow/metal_eco/net_slack.tcl $(BACKEND_SOURCES)) $(TECH)/.done
	mkdir -p $(MECO_DERIVE_DIR)
	$(BACKEND_ENV) LAYOUT_IN=$(MECO_START).odb SLACK_SPEF=$(MECO_START)_ss.spef SLACK_OUT=$@.new \
	  $(PNR) flow/metal_eco/net_slack.tcl > $(MECO_DERIVE_DIR)/net_slack.log 2>&1 \
	  || { grep -v '^\[INFO' $(MECO_DERIVE_DIR)/net_slack.log | tail -20; exit 1; }
	mv $@.new $@
	grep '^net slack:' $(MECO_DERIVE_DIR)/net_slack.log

# Patch. The rectification method (MECO_METHOD=rectify) gates start nets
# with the new registers' outputs and copies only the logic in front of new
# registers. The copy method (MECO_METHOD=copy) copies the new synthesis's
# logic behind every changed point, which serves only where the change has
# no start net to gate, such as a new datapath.
MECO_METHOD ?= rectify
MECO_RECTIFY_PATTERNS ?= 16384

# The patterns test a gate only where they carry its change to a point. On the release
# layout a gate on h1_last's flop output mended 8 of 8 on them and yet changed 367 other
# points that they never reached, so every chosen gate is proved by an SMT solver on all
# points behind it, and the derivation stops when the solver is missing.
MECO_SOLVER ?= z3
MECO_SOLVER_TIMEOUT_S ?= 60

ifeq ($(MECO_METHOD),rectify)
$(MECO_DERIVE_DIR)/patch.tcl: $(MECO_NEW) $(MECO_START).v $(MECO_START).def $(MECO_NET_SLACK) \
  $(call stamp,$(MECO_NAME)_derive,flow/metal_eco/rectify.py flow/functional_eco/derive_patch.py $(MECO_SCENARIOS),$(MECO_METHOD) $(MECO_RECTIFY_PATTERNS) $(MECO_HOLD) $(MECO_IGNORE) $(MECO_SCENARIOS) $(MECO_SOLVER) $(MECO_SOLVER_TIMEOUT_S)) $(TECH)/.done
	rm -f $(MECO_DIR)/times.txt
	mkdir -p $(MECO_DERIVE_DIR)
	$(call meco_timed,derive,$(PYTHON) flow/metal_eco/rectify.py $(MECO_LIBS) \
	  --start $(MECO_START).v --def $(MECO_START).def --new $(MECO_NEW) --slack $(MECO_NET_SLACK) \
	  $(addprefix --hold ,$(MECO_HOLD)) $(foreach port,$(MECO_IGNORE),--ignore-port '$(port)') --prefix $(MECO_NAME) \
	  --patterns $(MECO_RECTIFY_PATTERNS) --weighted $(if $(MECO_SCENARIOS),--scenarios $(MECO_SCENARIOS)) \
	  --solver $(MECO_SOLVER) --solver-timeout-s $(MECO_SOLVER_TIMEOUT_S) \
	  --tcl $@.new --report $(MECO_DERIVE_DIR)/patch.txt | tee $(MECO_DERIVE_DIR)/derive.log)
	mv $@.new $@
else ifeq ($(MECO_METHOD),copy)
$(MECO_DERIVE_DIR)/patch.tcl: $(MECO_NEW) $(MECO_START).v $(MECO_START).def \
  $(call stamp,$(MECO_NAME)_derive,flow/functional_eco/derive_patch.py $(MECO_SCENARIOS),$(MECO_METHOD) $(MECO_PATTERNS) $(MECO_HOLD) $(MECO_IGNORE) $(MECO_SCENARIOS)) $(TECH)/.done
	rm -f $(MECO_DIR)/times.txt
	mkdir -p $(MECO_DERIVE_DIR)
	$(call meco_timed,derive,$(PYTHON) flow/functional_eco/derive_patch.py $(MECO_LIBS) \
	  --start $(MECO_START).v --def $(MECO_START).def --new $(MECO_NEW) \
	  $(addprefix --hold ,$(MECO_HOLD)) $(foreach port,$(MECO_IGNORE),--ignore-port '$(port)') --prefix $(MECO_NAME) \
	  --patterns $(MECO_PATTERNS) --weighted $(if $(MECO_SCENARIOS),--scenarios $(MECO_SCENARIOS)) --new-registers --tie-constants --reuse-port-feeds --tcl $@.new --report $(MECO_DERIVE_DIR)/patch.txt)
	mv $@.new $@
else
$(error MECO_METHOD is $(MECO_METHOD); it must be rectify or copy)
endif

# The patch's gates mapped again onto the types that the free spares offer
$(MECO_MAP_DIR)/types.txt: $(MECO_START).v $(MECO_SPARES_STAMP)
	mkdir -p $(MECO_MAP_DIR)
	$(MECO_SPARES) types --liberty $(TECH)/lib/tt.lib --start $(MECO_START).v --prefix $(MECO_SPARE_PREFIX) --out $@

$(MECO_MAP_DIR)/patch_remap.v: $(MECO_DERIVE_DIR)/patch.tcl $(MECO_MAP_DIR)/types.txt $(MECO_SPARES_STAMP) \
  $(MECO_REMAP_STAMP) $(TECH)/.done
	$(call meco_timed,remap,$(MECO_SPARES) cone --liberty $(TECH)/lib/tt.lib --patch $< --top $(MECO_NAME)_patch \
	  --verilog $(MECO_MAP_DIR)/patch_logic.v --structure $(MECO_MAP_DIR)/patch.json; \
	  $(call SPARE_REMAP,$(MECO_MAP_DIR)/patch_logic.v,$(MECO_NAME)_patch,$$(cat $(MECO_MAP_DIR)/types.txt),$@.new) \
	  > $(MECO_MAP_DIR)/remap.log 2>&1 || { tail -20 $(MECO_MAP_DIR)/remap.log; exit 1; })
	mv $@.new $@

# Each gate and new register on a free spare within reach, nearest to the
# pins that it joins; the rule stops when the clusters within reach hold too
# few of a type.
MECO_ASSIGN = $(MECO_SPARES) assign $(MECO_LIBS) --structure $(MECO_MAP_DIR)/patch.json \
  --remap $(MECO_MAP_DIR)/patch_remap.v --start $(MECO_START).v --def $(MECO_START).def \
  --lef $(TECH)/lef/cells.lef --prefix $(MECO_SPARE_PREFIX) --tie-low "$(TECH_TIE_LOW)" \
  --tie-high "$(TECH_TIE_HIGH)" --name $(MECO_NAME)

$(MECO_MAP_DIR)/edit.tcl: $(MECO_MAP_DIR)/patch_remap.v $(MECO_START).def
	$(call meco_timed,assign,$(MECO_ASSIGN) --reach-um $(MECO_REACH_UM) --clock-reach-um $(MECO_CLOCK_REACH_UM) \
	  --edit $@.new --registers $(MECO_MAP_DIR)/registers.txt --chain-nets $(MECO_MAP_DIR)/chain_nets.txt \
	  --report $(MECO_MAP_DIR)/spares.txt)
	mv $@.new $@

# The same patch with a reach that no cluster meets must stop.
meco-check-reach: $(MECO_MAP_DIR)/patch_remap.v $(MECO_START).def
	if $(MECO_ASSIGN) --reach-um 1 --clock-reach-um $(MECO_CLOCK_REACH_UM) --edit $(MECO_MAP_DIR)/reach_test.tcl \
	  --registers $(MECO_MAP_DIR)/reach_test.registers --chain-nets $(MECO_MAP_DIR)/reach_test.nets \
	  --report $(MECO_MAP_DIR)/reach_test.txt \
	  > $(MECO_MAP_DIR)/reach_test.log 2>&1; then \
	  echo "meco-check-reach: a reach of 1 um was met, so the reach test proves nothing"; exit 1; fi
	grep -q 'spares: the patch needs .* within 1 um' $(MECO_MAP_DIR)/reach_test.log \
	  || { cat $(MECO_MAP_DIR)/reach_test.log; echo "meco-check-reach: the stop does not name type, count and reach"; exit 1; }
	cat $(MECO_MAP_DIR)/reach_test.log

# A used spare flop whose clock pin must move farther than the clock reach must stop the
# assign step; the case is only there when the change moves one. The spare flops already on
# the register's branch are left out, since one of them meets any reach.
meco-check-clock-reach: $(MECO_MAP_DIR)/edit.tcl
	if grep -q '^meco_connect {[^}]*} {CLK} ' $<; then \
	  if $(MECO_ASSIGN) --reach-um $(MECO_REACH_UM) --clock-reach-um 0.1 --moved-clocks-only --edit $(MECO_MAP_DIR)/clock_reach_test.tcl \
	    --registers $(MECO_MAP_DIR)/clock_reach_test.registers --chain-nets $(MECO_MAP_DIR)/clock_reach_test.nets \
	    --report $(MECO_MAP_DIR)/clock_reach_test.txt > $(MECO_MAP_DIR)/clock_reach_test.log 2>&1; then \
	    echo "meco-check-clock-reach: a clock reach of 0.1 um was met"; exit 1; fi; \
	  grep 'beyond the clock reach of 0.1 um' $(MECO_MAP_DIR)/clock_reach_test.log \
	    || { tail -3 $(MECO_MAP_DIR)/clock_reach_test.log; echo "meco-check-clock-reach: the stop does not name the distance"; exit 1; }; \
	else \
	  echo "meco-check-clock-reach: no spare clock pin moved, so the failing case was not run"; \
	fi

# Connections changed in the start database, and the touched nets' wires taken off
$(MECO_EDIT_DIR)/patched.def: $(MECO_START).odb $(MECO_MAP_DIR)/edit.tcl \
  $(call sources,$(MECO_NAME)_edit,flow/metal_eco/edit.tcl $(LAYOUT_SOURCES)) $(TECH)/.done
	rm -rf $(MECO_EDIT_DIR)
	mkdir -p $(MECO_EDIT_DIR)
	$(call meco_timed,edit,$(LAYOUT_ENV) LAYOUT_IN=$< LAYOUT_OUT=$(MECO_EDIT_DIR) MECO_EDIT=$(MECO_MAP_DIR)/edit.tcl \
	  $(PNR) flow/metal_eco/edit.tcl > $(MECO_EDIT_DIR)/edit.log 2>&1 || { tail -20 $(MECO_EDIT_DIR)/edit.log; exit 1; })
	grep '^edit:' $(MECO_EDIT_DIR)/edit.log

# The touched nets routed with every other net held, and their wiring spliced in
$(MECO_ROUTE_DIR)/spliced.def: $(MECO_EDIT_DIR)/patched.def \
  $(call sources,$(MECO_NAME)_route,flow/metal_eco/reroute.tcl flow/metal_eco/def_nets.py $(BACKEND_SOURCES)) \
  $(TECH)/.done
	rm -rf $(MECO_ROUTE_DIR)
	mkdir -p $(MECO_ROUTE_DIR)
	$(call meco_timed,route,$(BACKEND_ENV) MECO_PATCHED_DEF=$< MECO_TOUCHED=$(MECO_EDIT_DIR)/touched.txt \
	  MECO_ROUTE_DRC=$(MECO_ROUTE_DIR)/route_drc.rpt MECO_ROUTED_DEF=$(MECO_ROUTE_DIR)/routed.def \
	  MECO_RELEASED=$(MECO_ROUTE_DIR)/released.txt MECO_RELEASE_LIMIT=$(MECO_RELEASE_LIMIT) \
	  $(PNR) flow/metal_eco/reroute.tcl > $(MECO_ROUTE_DIR)/reroute.log 2>&1 \
	  || { grep -v '^\[INFO' $(MECO_ROUTE_DIR)/reroute.log | tail -20; exit 1; })
	grep '^reroute:' $(MECO_ROUTE_DIR)/reroute.log
	cat $(MECO_EDIT_DIR)/touched.txt $(MECO_ROUTE_DIR)/released.txt > $(MECO_ROUTE_DIR)/rerouted.txt
	$(call meco_timed,splice,$(MECO_NETS) splice --patched $< --routed $(MECO_ROUTE_DIR)/routed.def \
	  --touched $(MECO_ROUTE_DIR)/rerouted.txt --out $@)

# Checks, timing without repair, and the final views; fill stays as it was.
$(MECO_FINAL_DIR)/$(TOP).odb: $(MECO_ROUTE_DIR)/spliced.def \
  $(call sources,$(MECO_NAME)_finish,flow/metal_eco/finish.tcl $(BACKEND_SOURCES)) $(TECH)/.done
	rm -rf $(MECO_FINAL_DIR)
	mkdir -p $(MECO_FINAL_DIR)
	$(call meco_timed,finish,$(BACKEND_ENV) MECO_SPLICED_DEF=$< MECO_DONT_TOUCH=$(MECO_EDIT_DIR)/dont_touch.txt \
	  LAYOUT_OUT=$(MECO_FINAL_DIR) $(PNR) flow/metal_eco/finish.tcl > $(MECO_FINAL_DIR)/finish.log 2>&1 \
	  || { grep -v '^\[INFO' $(MECO_FINAL_DIR)/finish.log | tail -20; exit 1; })
	grep -E '^(setup|hold)_wns_ps|^drc_markers |^wiring_faults|^design_routed' $(MECO_FINAL_DIR)/final.txt

$(MECO_FINAL_VIEWS): $(MECO_FINAL_DIR)/$(TOP).odb ;

# Every net outside the ECO and every other section must be exactly as in the start.
$(MECO_FINAL_DIR)/check.txt: $(MECO_FINAL_DIR)/$(TOP).def $(MECO_START).def $(MECO_NETS_STAMP)
	$(call meco_timed,check,$(MECO_NETS) check --start $(MECO_START).def --result $< \
	  --touched $(MECO_ROUTE_DIR)/rerouted.txt --lef $(TECH)/lef/tech.lef --report $@.new)
	mv $@.new $@

# The result's netlist against the new one on random values, with each used
# spare flop named as the register that it stands for. The derivation pairs
# nets on fewer patterns, so this catches a pairing that differs on rare inputs.
MECO_CHECK_PATTERNS ?= 131072
MECO_CHECK_ROUNDS ?= 4

$(MECO_FINAL_DIR)/simulate.txt: $(MECO_FINAL_DIR)/$(TOP).v $(MECO_NEW) $(MECO_SPARES_STAMP)
	$(call meco_timed,simulate,$(MECO_SPARES) simulate $(MECO_LIBS) --result $< --new $(MECO_NEW) \
	  --registers $(MECO_MAP_DIR)/registers.txt $(addprefix --hold ,$(MECO_HOLD)) \
	  $(foreach port,$(MECO_IGNORE),--ignore-port '$(port)') --patterns $(MECO_CHECK_PATTERNS) --rounds $(MECO_CHECK_ROUNDS) --report $@.new)
	mv $@.new $@

# Proof of the result's netlist against the new one, with each used spare flop
# named as the register that it stands for. The new netlist must itself be
# proved against the changed RTL, which the block's own rules do.
.PHONY: meco-equiv

meco-equiv: $(MECO_EQUIV_DIR)/final.pass

$(MECO_EQUIV_DIR)/final.pass: $(MECO_FINAL_DIR)/$(TOP).v $(MECO_NEW) $(MECO_MAP_DIR)/registers.txt \
  $(MECO_SPARES_STAMP) $(MECO_EQUIV_STAMP)
	rm -rf $(MECO_EQUIV_DIR)
	mkdir -p $(MECO_EQUIV_DIR)/inputs
	$(MECO_SPARES) proof-inputs --result $< --registers $(MECO_MAP_DIR)/registers.txt --new $(MECO_NEW) --top $(TOP) \
	  $(addprefix --remove-output ,$(SCAN_OUTPUTS)) --candidate $(MECO_EQUIV_DIR)/inputs/result.v \
	  --golden $(MECO_EQUIV_DIR)/inputs/new.v --findings $(MECO_EQUIV_DIR)/inputs/new.findings
	$(call meco_timed,equiv,$(EQUIV_JOB) --work $(MECO_EQUIV_DIR)/final --top $(TOP) $(EQUIV_CLOCKS) $(EQUIV_LIBS) \
	  --golden $(MECO_EQUIV_DIR)/inputs/new.v --findings $(MECO_EQUIV_DIR)/inputs/new.findings \
	  --netlist $(MECO_EQUIV_DIR)/inputs/result.v --constant scan_en=0 \
	  $(addprefix --remove-output ,$(SCAN_OUTPUTS)) $(PHYSICAL_CELLS))
	touch $@

# A bad result must fail that check: one wire of an untouched net moved by one track.
meco-check-start: $(MECO_FINAL_DIR)/check.txt
	$(MECO_NETS) shift --def $(MECO_FINAL_DIR)/$(TOP).def --touched $(MECO_ROUTE_DIR)/rerouted.txt \
	  --out $(MECO_FINAL_DIR)/bad_test.def
	if $(MECO_NETS) check --start $(MECO_START).def --result $(MECO_FINAL_DIR)/bad_test.def \
	  --touched $(MECO_ROUTE_DIR)/rerouted.txt --lef $(TECH)/lef/tech.lef --report $(MECO_FINAL_DIR)/bad_test.txt; then \
	  echo "meco-check-start: the check passed a moved wire"; exit 1; fi
	echo "meco-check-start: the check failed on the moved wire, as it must"

# A patch whose proof fails must stop the stage: the result's netlist with every moved load
# put back on its old net, which is the patch without its rectification points. The
# simulation must find it different from the new netlist, and the proof must not pass it.
# The proof names the resets. On the release 2.3 layout it still ended undecided on the
# development change (its search ran out at 555 s and again at 1,297 s), which stops the
# stage as a failed proof does, so either verdict other than EQUIVALENT is taken, and the
# simulation shows the difference.
MECO_BAD_PROOF_SEARCH_S ?= 300

.PHONY: meco-check-proof

meco-check-proof: $(MECO_EQUIV_DIR)/final.pass
	rm -rf $(MECO_EQUIV_DIR)/bad_test
	mkdir -p $(MECO_EQUIV_DIR)/bad_test/inputs
	$(MECO_SPARES) unpatch --result $(MECO_FINAL_DIR)/$(TOP).v --edit $(MECO_MAP_DIR)/edit.tcl \
	  --out $(MECO_EQUIV_DIR)/bad_test/result_unpatched.v
	if $(MECO_SPARES) simulate $(MECO_LIBS) --result $(MECO_EQUIV_DIR)/bad_test/result_unpatched.v --new $(MECO_NEW) \
	  --registers $(MECO_MAP_DIR)/registers.txt $(addprefix --hold ,$(MECO_HOLD)) \
	  $(foreach port,$(MECO_IGNORE),--ignore-port '$(port)') --patterns 16384 --rounds 1 \
	  --report $(MECO_EQUIV_DIR)/bad_test/simulate.txt > $(MECO_EQUIV_DIR)/bad_test/simulate.log 2>&1; then \
	  echo "meco-check-proof: the simulation passed the patch without its points"; exit 1; fi
	grep -q '^simulated_points_differ [1-9]' $(MECO_EQUIV_DIR)/bad_test/simulate.txt \
	  || { tail -3 $(MECO_EQUIV_DIR)/bad_test/simulate.log; echo "meco-check-proof: the simulation stopped without a difference"; exit 1; }
	$(MECO_SPARES) proof-inputs --result $(MECO_EQUIV_DIR)/bad_test/result_unpatched.v --registers $(MECO_MAP_DIR)/registers.txt \
	  --new $(MECO_NEW) --top $(TOP) $(addprefix --remove-output ,$(SCAN_OUTPUTS)) \
	  --candidate $(MECO_EQUIV_DIR)/bad_test/inputs/result.v --golden $(MECO_EQUIV_DIR)/bad_test/inputs/new.v \
	  --findings $(MECO_EQUIV_DIR)/bad_test/inputs/new.findings
	if EQCHECK_SEARCH_S=$(MECO_BAD_PROOF_SEARCH_S) $(EQUIV_JOB) --work $(MECO_EQUIV_DIR)/bad_test/proof --top $(TOP) $(EQUIV_CLOCKS) $(EQUIV_LIBS) \
	  --golden $(MECO_EQUIV_DIR)/bad_test/inputs/new.v --findings $(MECO_EQUIV_DIR)/bad_test/inputs/new.findings \
	  --netlist $(MECO_EQUIV_DIR)/bad_test/inputs/result.v --constant scan_en=0 --reset rst_core_n=0 --reset rst_host_n=0 \
	  $(addprefix --remove-output ,$(SCAN_OUTPUTS)) $(PHYSICAL_CELLS) > $(MECO_EQUIV_DIR)/bad_test/proof.log 2>&1; then \
	  echo "meco-check-proof: the proof passed the patch without its points"; exit 1; fi
	grep -q '"verdict": *"\(NOT-EQUIVALENT\|INCONCLUSIVE\)"' $(MECO_EQUIV_DIR)/bad_test/proof/report.json \
	  || { tail -5 $(MECO_EQUIV_DIR)/bad_test/proof.log; echo "meco-check-proof: the proof ended without a verdict"; exit 1; }
	echo "meco-check-proof: $$(sed -n 's/^simulated_points_differ //p' $(MECO_EQUIV_DIR)/bad_test/simulate.txt) points differ in simulation, and the proof did not pass the patch without its points: $$(grep -m1 'Verdict' $(MECO_EQUIV_DIR)/bad_test/proof.log | sed 's/.*Verdict: //' | cut -c1-60)"

# Each used spare flop must be clocked from the branch of the register that it stands
# for. The check must fail on the result with each moved clock pin put back.
.PHONY: meco-check-clock

meco-check-clock: $(MECO_FINAL_DIR)/$(TOP).v $(MECO_MAP_DIR)/registers.txt $(MECO_SPARES_STAMP) $(TECH)/.done
	mkdir -p $(MECO_DIR)/clock
	$(MECO_SPARES) clock-check --liberty $(TECH)/lib/tt.lib --result $< --new $(MECO_NEW) \
	  --registers $(MECO_MAP_DIR)/registers.txt | tee $(MECO_DIR)/clock/check.txt
	if grep -q '^meco_connect {[^}]*} {CLK} ' $(MECO_MAP_DIR)/edit.tcl; then \
	  $(MECO_SPARES) unclock --result $< --edit $(MECO_MAP_DIR)/edit.tcl --out $(MECO_DIR)/clock/unmoved.v; \
	  if $(MECO_SPARES) clock-check --liberty $(TECH)/lib/tt.lib --result $(MECO_DIR)/clock/unmoved.v --new $(MECO_NEW) \
	    --registers $(MECO_MAP_DIR)/registers.txt > $(MECO_DIR)/clock/unmoved.txt 2>&1; then \
	    echo "meco-check-clock: the check passed the spare flops on their start branches"; exit 1; fi; \
	  echo "meco-check-clock: the check failed on the spare flops' start branches, as it must: $$(tail -1 $(MECO_DIR)/clock/unmoved.txt)"; \
	else \
	  echo "meco-check-clock: every used spare flop was on its register's branch from the start, so the failing case was not run"; \
	fi

# A held clock net keeps its non-default rule's spacing: the rule net nearest a rerouted
# wire, measured in the start and in the result, where no layer may come nearer than both
# the rule's spacing and the start's (the router gives up the rule where it reaches a pin).
# The measure must fail when asked for a micron more.
MECO_SPACING_DIR = $(MECO_DIR)/spacing
MECO_SPACING_RUN = $(BACKEND_ENV) $(PNR) flow/metal_eco/rule_spacing.tcl

.PHONY: meco-rule-spacing

meco-rule-spacing: $(MECO_FINAL_DIR)/$(TOP).def $(MECO_ROUTE_DIR)/rerouted.txt flow/metal_eco/rule_spacing.tcl $(TECH)/.done
	mkdir -p $(MECO_SPACING_DIR)
	SPACING_DEF=$< SPACING_TOUCHED=$(MECO_ROUTE_DIR)/rerouted.txt SPACING_NET= SPACING_EXTRA_UM=0 SPACING_START= SPACING_JUDGE=0 \
	  SPACING_OUT=$(MECO_SPACING_DIR)/chosen.txt $(MECO_SPACING_RUN) > $(MECO_SPACING_DIR)/chosen.log 2>&1 \
	  || { grep -v '^\[INFO' $(MECO_SPACING_DIR)/chosen.log | tail -5; exit 1; }
	net=$$(sed -n 's/^net //p' $(MECO_SPACING_DIR)/chosen.txt); \
	SPACING_DEF=$(MECO_START).def SPACING_TOUCHED= SPACING_NET=$$net SPACING_EXTRA_UM=0 SPACING_START= SPACING_JUDGE=0 \
	  SPACING_OUT=$(MECO_SPACING_DIR)/before.txt $(MECO_SPACING_RUN) > $(MECO_SPACING_DIR)/before.log 2>&1 \
	  || { grep -v '^\[INFO' $(MECO_SPACING_DIR)/before.log | tail -5; exit 1; }; \
	SPACING_DEF=$< SPACING_TOUCHED= SPACING_NET=$$net SPACING_EXTRA_UM=0 SPACING_START=$(MECO_SPACING_DIR)/before.txt SPACING_JUDGE=1 \
	  SPACING_OUT=$(MECO_SPACING_DIR)/after.txt $(MECO_SPACING_RUN) > $(MECO_SPACING_DIR)/after.log 2>&1 \
	  || { grep -v '^\[INFO' $(MECO_SPACING_DIR)/after.log | tail -5; exit 1; }; \
	if SPACING_DEF=$< SPACING_TOUCHED= SPACING_NET=$$net SPACING_EXTRA_UM=1 SPACING_START=$(MECO_SPACING_DIR)/before.txt SPACING_JUDGE=1 \
	  SPACING_OUT=$(MECO_SPACING_DIR)/bad_test.txt $(MECO_SPACING_RUN) > $(MECO_SPACING_DIR)/bad_test.log 2>&1; then \
	  echo "meco-rule-spacing: the measure passed a demand of a micron over the rule"; exit 1; fi
	@echo "start:"; sed 's/^/  /' $(MECO_SPACING_DIR)/before.txt
	@echo "result:"; sed 's/^/  /' $(MECO_SPACING_DIR)/after.txt
	@echo "meco-rule-spacing: the measure failed on a micron over the rule, as it must"

# Setup slack at SS and hold slack at FF through every rerouted net, in the start layout
# and in the result, at both grades; a net that the start lacks is timed in the result only.
MECO_SLACK_DIR = $(MECO_DIR)/slack
MECO_SLACK_PERIODS = 1000 909

.PHONY: meco-slack

meco-slack: $(MECO_SLACK_DIR)/touched.txt

$(MECO_SLACK_DIR)/touched_%.tsv: $(MECO_FINAL_DIR)/$(TOP).odb $(MECO_ROUTE_DIR)/spliced.def $(MECO_SLACK_STAMP)
	mkdir -p $(MECO_SLACK_DIR)
	sort -u $(MECO_ROUTE_DIR)/rerouted.txt $(MECO_MAP_DIR)/chain_nets.txt > $(MECO_SLACK_DIR)/nets_$*.txt
	period=$$(echo $* | cut -d_ -f2); \
	if [ "$$(echo $* | cut -d_ -f1)" = before ]; then db=$(MECO_START).odb; spef=$(MECO_START); else db=$(MECO_FINAL_DIR)/$(TOP).odb; spef=$(MECO_FINAL_DIR)/$(TOP); fi; \
	$(BACKEND_ENV) CORE_PERIOD_PS=$$period LAYOUT_IN=$$db SLACK_SPEF_PREFIX=$$spef SLACK_NETS=$(MECO_SLACK_DIR)/nets_$*.txt \
	  SLACK_OUT=$@.new $(PNR) flow/metal_eco/touched_slack.tcl > $(MECO_SLACK_DIR)/touched_$*.log 2>&1 \
	  || { grep -v '^\[INFO' $(MECO_SLACK_DIR)/touched_$*.log | tail -20; exit 1; }
	mv $@.new $@

$(MECO_SLACK_DIR)/touched.txt: $(foreach period,$(MECO_SLACK_PERIODS),$(MECO_SLACK_DIR)/touched_before_$(period).tsv \
  $(MECO_SLACK_DIR)/touched_after_$(period).tsv) $(MECO_SPARES_STAMP)
	$(MECO_SPARES) slack-table $(foreach period,$(MECO_SLACK_PERIODS),--period $(period) \
	  --before $(MECO_SLACK_DIR)/touched_before_$(period).tsv --after $(MECO_SLACK_DIR)/touched_after_$(period).tsv) \
	  --out $@.new
	mv $@.new $@
	sed -n '/^$$/q;p' $@

# Spares used and free after the ECO, by type and by cluster
.PHONY: meco-inventory

meco-inventory: $(MECO_DIR)/inventory.txt

$(MECO_DIR)/inventory.txt: $(MECO_FINAL_DIR)/$(TOP).v $(MECO_SPARES_STAMP) $(TECH)/.done
	$(MECO_SPARES) inventory --liberty $(TECH)/lib/tt.lib --netlist $< --prefix $(MECO_SPARE_PREFIX) --out $@.new
	mv $@.new $@
	sed -n '/^$$/q;p' $@

# Close view of the ECO: used spares, moved loads and the rerouted nets' wires by layer.
# MECO_PICTURE_TITLE names the run.
.PHONY: meco-picture
MECO_PICTURE_TITLE ?= $(MECO_NAME)

meco-picture: $(MECO_DIR)/picture.png

$(MECO_DIR)/picture.png: $(MECO_FINAL_DIR)/$(TOP).def $(MECO_ROUTE_DIR)/rerouted.txt $(MECO_MAP_DIR)/edit.tcl \
  flow/floorplan_picture.tcl flow/metal_eco/eco_picture.py
	LAYOUT_TECH=$(TECH)/tech.tcl PICTURE_DEF=$< PICTURE_TABLE=$(MECO_DIR)/instances.tsv \
	  $(OPENROAD) -exit -no_init -no_splash flow/floorplan_picture.tcl > $(MECO_DIR)/picture.log 2>&1 \
	  || { tail -20 $(MECO_DIR)/picture.log; exit 1; }
	$(PYTHON) flow/metal_eco/eco_picture.py --table $(MECO_DIR)/instances.tsv --def $< \
	  --rerouted $(MECO_ROUTE_DIR)/rerouted.txt --registers $(MECO_MAP_DIR)/registers.txt --edit $(MECO_MAP_DIR)/edit.tcl \
	  --title "$(MECO_PICTURE_TITLE)" --out $@

$(MECO_FINAL_DIR)/$(TOP).gds: $(MECO_FINAL_DIR)/$(TOP).def $(call sources,merge_gds,flow/merge_gds.py) $(TECH)/.done
	$(call meco_timed,gds,$(KLAYOUT) -zz -rd design_def=$< -rd out=$@ -rd top=$(TOP) -rd tech=$(KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(TECH)/lef/tech.lef $(TECH)/lef/cells.lef)" -rd gds="$(GDS_CELLS)" \
	  -rd allow_empty='fakeram_.*' -r flow/merge_gds.py > $(MECO_FINAL_DIR)/gds.log 2>&1 \
	  || { tail -20 $(MECO_FINAL_DIR)/gds.log; exit 1; })
	tail -1 $(MECO_FINAL_DIR)/gds.log

# The stage's report: figures first, then the tables of the steps
$(MECO_DIR)/meco.txt: $(MECO_FINAL_DIR)/check.txt $(MECO_FINAL_DIR)/simulate.txt $(MECO_FINAL_DIR)/$(TOP).gds \
  $(MECO_EQUIV_DIR)/final.pass $(MECO_MAP_DIR)/edit.tcl
	{ echo "eco $(MECO_NAME)"; echo "start $(MECO_START)"; echo "new_netlist $(MECO_NEW)"; \
	  grep -E '^(points (compared|changed|attached)|cells added|new registers) ' $(MECO_DERIVE_DIR)/patch.txt \
	    | sed -E 's/^(points|cells|new) ([a-z]+) +/patch_\1_\2 /'; \
	  echo "remap_cells $$(grep -c '_ASAP7_75t_' $(MECO_MAP_DIR)/patch_remap.v)"; \
	  sed -n '/^$$/q;p' $(MECO_MAP_DIR)/spares.txt; \
	  sed -n '/^$$/q;p' $(MECO_FINAL_DIR)/check.txt; \
	  grep '^simulated' $(MECO_FINAL_DIR)/simulate.txt; \
	  echo "equivalence_with_new_netlist proved"; \
	  grep -E '^(setup|hold)_wns_ps (ss|ff) |^(drc_markers|wiring_faults|design_routed|electrical_violations) ' \
	    $(MECO_FINAL_DIR)/final.txt; \
	  echo "nets_released $$(wc -l < $(MECO_ROUTE_DIR)/released.txt)"; \
	  cat $(MECO_DIR)/times.txt; \
	  echo; sed -n '/^$$/,$$p' $(MECO_MAP_DIR)/spares.txt | sed 1d; \
	  echo; sed -n '/^$$/,$$p' $(MECO_FINAL_DIR)/check.txt | sed 1d; \
	  echo; echo "Nets let go for shut-in pins"; cat $(MECO_ROUTE_DIR)/released.txt; } > $@
	sed -n '/^$$/q;p' $@

endif

# A development change of the tracker, on which the stage was first run:
# make meco-development-netlist, then make meco-final with
# MECO_NEW=$(MECO_DEVELOPMENT)/synth/$(TOP).v
MECO_DEVELOPMENT = $(BUILD)/meco_development

.PHONY: meco-development-netlist

meco-development-netlist: $(MECO_DEVELOPMENT)/synth/$(TOP).v

$(MECO_DEVELOPMENT)/synth/$(TOP).v: flow/metal_eco/development_change.patch $(RTL_FILES) $(SYNTH_SCRIPT) \
  $(SDC_FILES) $(SYNTH_RC) $(TECH)/.done
	rm -rf $(MECO_DEVELOPMENT)
	mkdir -p $(MECO_DEVELOPMENT)/synth
	cp -r rtl $(MECO_DEVELOPMENT)/
	cd $(MECO_DEVELOPMENT) && patch -p1 -F0 < $(CURDIR)/flow/metal_eco/development_change.patch
	printf '%s\n' $(addprefix $(MECO_DEVELOPMENT)/,$(RTL_FILES)) > $(MECO_DEVELOPMENT)/rtl.f
	$(call SYNTH_RUN,$(MECO_DEVELOPMENT)/rtl.f,$(MECO_DEVELOPMENT)/synth) > $(MECO_DEVELOPMENT)/synth.log 2>&1 \
	  || { tail -20 $(MECO_DEVELOPMENT)/synth.log; exit 1; }
