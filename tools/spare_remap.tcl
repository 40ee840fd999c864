# Patch logic of a metal-only ECO mapped onto the spare cell types: gatesyn tools/spare_remap.tcl key value ...

array set option $argv
foreach key {lib in top types tie_low tie_high out} {
  if {![info exists option($key)]} {
    puts stderr "spare_remap.tcl: missing option $key"
    exit 2
  }
}

read_liberty $option(lib)

# Only the spare types and the cluster's tie cells may be used.
set_dont_use *
unset_dont_use [concat $option(types) [lindex $option(tie_low) 0] [lindex $option(tie_high) 0]]
set_tie_cells -low $option(tie_low) -high $option(tie_high) -per_port
set_port_buffer -none
set_layout_estimate -no_port_buffers

read_rtl -top $option(top) $option(in)
synthesize -goal area
report_cell_usage > [file rootname $option(out)].cells.txt
write_netlist -noattr $option(out)
