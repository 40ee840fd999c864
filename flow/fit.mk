# Wire model fit: flow/layer_rc.tcl from the per-net tables of routed runs

FIT_DIR ?= flow/fit
FIT_RUNS = $(WIRE_MODEL_RUNS)
FIT_TABLES = $(foreach run,$(FIT_RUNS),$(FIT_DIR)/$(run)_nets.tsv.xz)
FIT_SCRIPT = flow/tech/layer_rc.py
FIT = $(PYTHON) $(FIT_SCRIPT) --lef $(TECH)/lef/tech.lef $(foreach run,$(FIT_RUNS),--run $(run)=$(FIT_DIR)/$(run)_nets.tsv.xz)

.PHONY: rc-fit rc-fit-check rc-fit-table

# Synthesis and every layout stage read the model, so a new one runs the flow again from synthesis.
rc-fit: $(FIT_TABLES) $(FIT_SCRIPT) $(TECH)/lef/tech.lef
	$(FIT) --out $(LAYOUT_RC)

rc-fit-check: $(FIT_TABLES) $(FIT_SCRIPT) $(TECH)/lef/tech.lef
	mkdir -p $(BUILD)/fit
	$(FIT) --out $(BUILD)/fit/layer_rc.tcl
	diff $(LAYOUT_RC) $(BUILD)/fit/layer_rc.tcl \
	  || { echo "rc fit: $(LAYOUT_RC) is not the fit of $(FIT_RUNS) from $(FIT_DIR)"; exit 1; }
	echo "rc fit: $(LAYOUT_RC) is the fit of $(FIT_RUNS)"

# A routed run's table from make own-rc, under the run's name in the runs table:
# make rc-fit-table FIT_RUN=layout-12
rc-fit-table:
	test -n "$(FIT_RUN)" || { echo "rc fit: name the run, as in FIT_RUN=layout-12"; exit 1; }
	test -s $(RC_OWN)/nets.tsv || { echo "rc fit: no $(RC_OWN)/nets.tsv, run make own-rc first"; exit 1; }
	test "$$(head -1 $(RC_OWN)/nets.tsv | cut -f1,2 --output-delimiter=' ')" = "net kind" \
	  || { echo "rc fit: $(RC_OWN)/nets.tsv does not start with the net table's header"; exit 1; }
	mkdir -p $(FIT_DIR)
	{ echo "# Routed nets of $(FIT_RUN), written by flow/rc_correlation.tcl in the measure step of make own-rc"; \
	  echo "# taken from $(RC_DB) with the checkout at $$(git rev-parse --short HEAD)"; \
	  cat $(RC_OWN)/nets.tsv; } | xz -9 > $(FIT_DIR)/$(FIT_RUN)_nets.tsv.xz.tmp
	mv $(FIT_DIR)/$(FIT_RUN)_nets.tsv.xz.tmp $(FIT_DIR)/$(FIT_RUN)_nets.tsv.xz
	echo "rc fit: $(FIT_DIR)/$(FIT_RUN)_nets.tsv.xz, $$(($$(wc -l < $(RC_OWN)/nets.tsv) - 1)) nets"

# Signal wire beside clock wire on a routed database, per net and layer, with each layer's
# capacitance fitted near and far from it:
# make wire-neighbours NEIGHBOUR_DB=build/route/cyanite_rre.odb NEIGHBOUR_NAME=layout-19
NEIGHBOUR_NAME ?= layout
NEIGHBOUR_DB ?= $(RC_DB)
NEIGHBOUR_TECH ?= $(TECH)/tech.tcl
NEIGHBOUR_OUT ?= $(BUILD)/neighbours/$(NEIGHBOUR_NAME)
NEIGHBOUR_SCRIPT = flow/tech/wire_neighbours.py

# The layer RC check's table of the same database, when given, must agree net by net.
NEIGHBOUR_NETS ?=

.PHONY: wire-neighbours wire-neighbours-compare

wire-neighbours: flow/wire_neighbours.tcl $(NEIGHBOUR_SCRIPT)
	mkdir -p $(NEIGHBOUR_OUT)
	NEIGHBOUR_DB=$(NEIGHBOUR_DB) NEIGHBOUR_TECH=$(NEIGHBOUR_TECH) NEIGHBOUR_RULES=$(OWN_RULES) \
	  NEIGHBOUR_OUT=$(NEIGHBOUR_OUT) $(PNR) flow/wire_neighbours.tcl > $(NEIGHBOUR_OUT)/pieces.log 2>&1 \
	  || { grep -v '^\[INFO' $(NEIGHBOUR_OUT)/pieces.log | tail -5; exit 1; }
	grep '^wire neighbours:' $(NEIGHBOUR_OUT)/pieces.log
	$(PYTHON) $(NEIGHBOUR_SCRIPT) measure --folder $(NEIGHBOUR_OUT) --name $(NEIGHBOUR_NAME) \
	  $(if $(NEIGHBOUR_NETS),--check-nets $(NEIGHBOUR_NETS)) | tee $(NEIGHBOUR_OUT)/measure.txt

# Tables over runs measured before, against the wire model, with one run's near-clock share
# and crowding held:
# make wire-neighbours-compare NEIGHBOUR_RUNS="release-1.1=DIR layout-17=DIR" NEIGHBOUR_REFERENCE=release-1.1
NEIGHBOUR_RUNS ?=
NEIGHBOUR_REFERENCE ?=
NEIGHBOUR_JUDGES ?=
NEIGHBOUR_MOVES ?=
NEIGHBOUR_TABLES ?= $(BUILD)/neighbours/compare

wire-neighbours-compare: $(NEIGHBOUR_SCRIPT) $(LAYOUT_RC)
	test -n "$(NEIGHBOUR_RUNS)" && test -n "$(NEIGHBOUR_REFERENCE)" \
	  || { echo "wire neighbours: name the runs and the reference, as in NEIGHBOUR_RUNS=\"NAME=DIR ...\" NEIGHBOUR_REFERENCE=NAME"; exit 1; }
	$(PYTHON) $(NEIGHBOUR_SCRIPT) compare --model $(LAYOUT_RC) --reference $(NEIGHBOUR_REFERENCE) \
	  $(addprefix --run ,$(NEIGHBOUR_RUNS)) $(addprefix --judge ,$(NEIGHBOUR_JUDGES)) \
	  $(addprefix --move ,$(NEIGHBOUR_MOVES)) --out $(NEIGHBOUR_TABLES)
