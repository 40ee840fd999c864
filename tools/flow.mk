# Tools of the flow and their command lines

# Threads are fixed so that every run repeats exactly.
THREADS = 8

# synthesis: $(call SYNTH_RUN,file list,output folder)
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_VT = LVT
SYNTH_RUN = CORE_PERIOD_PS=$(FLOW_CORE_PERIOD_PS) $(SYNTH) $(SYNTH_SCRIPT) top $(TOP) files $(1) lanes $(LANES) tech $(TECH) sdc $(SYNTH_SDC) \
  rc $(SYNTH_RC) out $(2) threads $(THREADS) vt "$(SYNTH_VT)"
SYNTH_SUMMARY = $(PYTHON) tools/synth_summary.py

# a metal-only ECO's patch logic mapped onto the spare types:
# $(call SPARE_REMAP,patch Verilog,top,cell types,output netlist)
SPARE_REMAP = $(SYNTH) tools/spare_remap.tcl lib $(TECH)/lib/ss.lib in $(1) top $(2) types "$(3)" \
  tie_low "$(TECH_TIE_LOW)" tie_high "$(TECH_TIE_HIGH)" out $(4)

# equivalence reference from the RTL: $(call SYNTH_REFERENCE,output,outputs to leave out)
SYNTH_REFERENCE = $(SYNTH) ref --threads $(THREADS) --top $(TOP) -D RRE_LANES=$(LANES) \
  $(foreach lib,$(TECH_LIBS_SS),--lib $(lib)) $(addprefix --remove-port ,$(2)) \
  -o $(1) --findings $(basename $(1)).findings $(RTL_FILES)

# lint of the RTL: $(call SYNTH_LINT,port declarations of cells and macros)
SYNTH_LINT = $(SYNTH) lint --rules chip --no-latches --rising-only --no-three-state \
  --top $(TOP) -D RRE_LANES=$(LANES) --ours $(1) --empty-blackboxes $(RTL_FILES)

# place and route, static timing
PNR = laypnr -threads $(THREADS) -exit
STA = laypnr -threads $(THREADS) -exit

# equivalence
EQUIV = eqcheck
EQUIV_WALL_S = 3600
EQUIV_JOB = $(PYTHON) tools/equiv.py --eqcheck "$(EQUIV)" --threads $(THREADS) --wall $(EQUIV_WALL_S)

# simulation
SIM = poppy sim

# open tools
VERILATOR_LINT = verilator --lint-only -Wall
PYTHON = python3
