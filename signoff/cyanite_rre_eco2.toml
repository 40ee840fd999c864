# Sign-off of ECO 2, the zero-tag rule taken metal-only onto the spares of the release 2.1
# layout, at the specification's 1.0 GHz. signoff/cyanite_rre_eco2_1g1.toml signs the same layout at 1.1 GHz.
# Both read the patched RTL and bench (make eco2-sources), the patched RTL's synthesized
# netlist and the layout of the metal-only ECO stage, and hold the base layers, pins and
# outline to the release layout as make rebuilds it.
include = ["signoff/cyanite_rre.limits.toml", "signoff/power_sources.toml"]
name = "cyanite_rre_eco2"
design = "build/eco2/design_1g0.json"

[files]
synth = "build/eco2/synth/cyanite_rre.v"
def = "build/eco2/final/cyanite_rre.def"
gds = "build/eco2/final/cyanite_rre.gds"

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

# a metal-only change: the same cells in the same places, fill too, and the same pins and outline
[frozen]
start = "build/final/cyanite_rre.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
