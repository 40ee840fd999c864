# Simulation models of the standard cells, from the typical Liberty of the technology set-up
#
# Run by yosys -c. Liberty gives the function of every logic cell and flop of
# the three Vt flavours. The clock gates have no function there: ICGx1 has a
# model of its own, the larger gates that the clock tree stage sizes to wrap
# it, and the tap, filler and decap cells, which have no Liberty view, become
# empty modules.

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
puts $handle "\n// larger clock gates, which behave as the one with a model of its own"
foreach cell $tech(clock_gate_sizes) {
  if {$cell eq "ICGx1_ASAP7_75t_L"} {
    continue
  }
  puts $handle "module $cell (input CLK, input ENA, input SE, output GCLK);"
  puts $handle "  ICGx1_ASAP7_75t_L u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
  puts $handle "endmodule"
}
puts $handle "\n// cells without a Liberty view"
foreach cell [concat $tech(tap_cell) $tech(filler_cells) $tech(decap_cells)] {
  puts $handle "module $cell;\nendmodule"
}
close $handle
