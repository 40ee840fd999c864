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

# Each patch must apply exactly, with no fuzz and no offset search beyond its own lines.
$(ECO1_SRC)/.done: $(ECO1_STAMP)
	rm -rf $(ECO1_SRC).new
	mkdir -p $(ECO1_SRC).new
	cp -r rtl tb $(ECO1_SRC).new/
	for patch in $(ECO1_PATCHES); do \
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
