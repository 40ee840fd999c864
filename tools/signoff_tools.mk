# Tools of the project's own sign-off checks and their command lines

# Layout databases, netlists and timing, on four threads
OWN_PNR = timeout 3600 laypnr -threads 4 -exit

# Simulation: $(call OWN_SIM_RUN,include folder,files,top)
OWN_SIM_RUN = timeout 1800 poppy sim --timescale 1ns/1ps --threads 4 -D RRE_LANES=$(LANES) -I $(1) $(2) --top $(3)

# The same, writing the switching activity of one instance as SAIF:
# $(call OWN_SIM_ACTIVITY,include folder,files,top,instance,SAIF file)
OWN_SIM_ACTIVITY = $(call OWN_SIM_RUN,$(1),$(2),$(3)) --activity $(5) --activity-scope $(4)

# Cell models from Liberty
OWN_YOSYS = yosys -q -c
