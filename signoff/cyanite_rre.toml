# Sign-off of the layout at the specification's 1.0 GHz (cyanite_rre). The same layout is
# signed off at the 1.1 GHz grade by signoff/cyanite_rre_1g1.toml, which differs from this
# file only in the core period that the functional mode's vars give the SDC, in its design
# file (the same but for the core clock) and in a goal on that period.
include = ["signoff/cyanite_rre.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/cyanite_rre.v"
def = "build/final/cyanite_rre.def"
gds = "build/final/cyanite_rre.gds"

# functional mode first, so it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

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

# workload power at 1.0 GHz no higher than release 2.0's, which had no spare cells
[[goal]]
figure = "power_mw"
max = 74.84
