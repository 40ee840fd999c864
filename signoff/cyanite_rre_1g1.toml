# Sign-off of the layout at the 1.1 GHz grade (cyanite_rre_1g1): the core clock at 909 ps.
# It signs the same layout as signoff/cyanite_rre.toml (the specification's 1.0 GHz), with
# the same files, modes, macros, inserted ports and crossing, and the same SDC files. It
# differs only in the core period that the functional mode's vars give the SDC, and in two
# things that follow from it:
# - its design file is design.json with the core clock's period_ns and target_ns at 0.909,
#   written by make (signoff/scripts/grade_design.py), so the bench and the workload's
#   power run at 1.1 GHz and the sdc check holds the SDC to 909 ps;
# - a goal holds the core clock's period (the figure period_clk_core_ns) to 0.909 ns, so
#   that this level can't pass at the locked limit's 1.0 ns.
include = ["signoff/cyanite_rre.limits.toml", "signoff/power_sources.toml"]
design = "build/grades/design_1g1.json"

[files]
synth = "build/synth/cyanite_rre.v"
def = "build/final/cyanite_rre.def"
gds = "build/final/cyanite_rre.gds"

# functional mode first, so it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# kit macros, with our own simulation models (the kit's model ORs writes)
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# scan is added during layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# reset pins
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_host_n"]
reason = "each reset pin is asynchronous to its clock and enters a two-flop synchronizer whose output resets its domain"

# the 1.1 GHz grade: the core clock at 909 ps
[[goal]]
figure = "period_clk_core_ns"
max = 0.909

# workload power at 1.1 GHz no higher than release 2.0's, which had no spare cells
[[goal]]
figure = "power_mw"
max = 78.87
