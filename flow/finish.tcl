# Fill, final views and parasitics
source [file join [file dirname [info script]] backend_setup.tcl]

open_corners [env_value LAYOUT_IN]
set ::clock_tree_built 1
set block [ord::get_db_block]
set out [env_value LAYOUT_OUT]
file mkdir $out
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Fill
#
# Decaps go first, largest first, and the one- and two-site fillers close
# what is left, so every row is full. A gap takes fill of its neighbours'
# threshold voltage, so each flavour's fill is offered. The taps stay where
# the floorplan put them.
set fill_masters {}
foreach name [concat $tech(decap_cells) $tech(filler_cells)] {
  foreach flavour {L R SL} {
    set master [regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_$flavour]
    if {[[ord::get_db] findMaster $master] ne "NULL"} {
      lappend fill_masters $master
    }
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Checks
lassign [check_routing $out/drc.rpt] markers macro_markers
if {![design_is_routed]} {
  error "finish: nets are left unrouted"
}

# Final views
#
# The database and the DEF are written before extraction, which drops the
# router's patches.
check_spares $out
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells $fill_masters $out/$design.v

# Parasitics
#
# The kit's extraction rules hold one model, so the three corners share one
# extraction. Each corner still gets its own file under its own name.
extract_parasitics -ext_model_file $rules
foreach corner {ss tt ff} {
  write_spef $out/${design}_$corner.spef
}
read_spef $out/${design}_ss.spef
read_constraints
write_sdc $out/$design.sdc

write_figures $out/final.txt final
append_figure $out/final.txt "drc_markers $markers"
append_figure $out/final.txt "drc_markers_at_macros $macro_markers"
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/setup_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $out/hold_paths_$corner.rpt
}
