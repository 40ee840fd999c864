# Wire model fit: flow/layer_rc.tcl from the per-net tables of routed runs

FIT_DIR ?= flow/fit
FIT_RUNS = layout-13 layout-14 layout-15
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
