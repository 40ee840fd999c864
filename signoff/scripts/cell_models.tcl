# Simulation models of the standard cells, from the typical Liberty of the technology set-up
#
# Run by yosys -c. Liberty gives the function of every logic cell and flop of
# the three Vt flavours. The clock gates have no function there and take a
# model of their own, and the tap, filler and decap cells, which have no
# Liberty view, become empty modules.

foreach name {MODEL_TECH MODEL_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "cell models: $name is not set"
  }
}
source $::env(MODEL_TECH)
set out $::env(MODEL_OUT)

yosys read_liberty -ignore_miss_func -ignore_miss_dir [lindex $tech(lib,tt) 0]
yosys write_verilog -noattr $out

set handle [open $out a]
puts $handle "\n// cells without a Liberty view"
foreach cell [concat $tech(tap_cell) $tech(filler_cells) $tech(decap_cells)] {
  puts $handle "module $cell;\nendmodule"
}
close $handle
