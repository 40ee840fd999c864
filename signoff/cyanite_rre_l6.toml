# Sign-off of the six-lane derivative (LANES = 6, 14 SRAM macros) at the specification's
# 1.0 GHz. It is the four-lane block's RTL, bench, ports, clocks, modes and constraints with
# RRE_LANES set to 6 in its design file, on a floorplan and layout of its own (build/l6).
include = ["signoff/cyanite_rre_l6.limits.toml", "signoff/power_sources_l6.toml"]
design = "designs/cyanite_rre_l6.json"

[files]
synth = "build/l6/synth/cyanite_rre.v"
def = "build/l6/final/cyanite_rre.def"
gds = "build/l6/final/cyanite_rre.gds"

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

# the outline of the trial synthesis at six lanes: 243.648 x 203.040 um at 52.4% starting
# utilization and 1.2:1 (run record Six-lane trial synthesis and floorplan)
[[goal]]
figure = "die_area_um2"
max = 49471
