# Metal-only ECO: checks, timing and final views of the spliced layout
source [file join [file dirname [info script]] .. backend_setup.tcl]

# The spliced DEF is the layout, so the session opens it rather than a database.
define_corners {*}$corners
foreach corner $corners {
  foreach lib $tech(lib,$corner) {
    read_liberty -corner $corner $lib
  }
}
foreach lef $tech(lef) {
  read_lef $lef
}
read_def [env_value MECO_SPLICED_DEF]
source [env_value LAYOUT_RC]
set_upper_layer_rc
apply_dont_use
set_routing_layers -signal $tech(min_signal_layer)-$tech(max_signal_layer) -clock M4-$tech(max_signal_layer)
set ::clock_tree_built 1
set block [ord::get_db_block]
set out [env_value LAYOUT_OUT]
file mkdir $out
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# A DEF carries no dont_touch, so the marks of the start database are set again.
set marks [open [env_value MECO_DONT_TOUCH]]
set marked 0
foreach line [split [read $marks] "\n"] {
  lassign $line kind name
  if {$kind eq "inst"} {
    set object [$block findInst $name]
  } elseif {$kind eq "net"} {
    set object [$block findNet $name]
  } else {
    continue
  }
  if {$object eq "NULL"} {
    error "finish: $kind $name of the start database is missing"
  }
  $object setDoNotTouch 1
  incr marked
}
close $marks

# Checks
lassign [check_routing $out/drc.rpt] markers macro_markers
set routed [design_is_routed]
set wiring_faults [wiring_faults]

# Final views
#
# The database and the DEF are written before extraction, which drops the
# router's patches. Fill stays as it was in the start.
set fill_masters {}
foreach name [concat $tech(decap_cells) $tech(filler_cells)] {
  foreach flavour {L R SL} {
    lappend fill_masters [regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_$flavour]
  }
}
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells $fill_masters $out/$design.v

# Parasitics and timing, as the routed ECO stage times the block, with no repair
extract_parasitics -ext_model_file $rules
foreach corner {ss tt ff} {
  write_spef $out/${design}_$corner.spef
}
read_spef $out/${design}_ss.spef
read_constraints
write_sdc $out/$design.sdc
write_figures $out/final.txt meco
append_figure $out/final.txt "dont_touch_restored $marked"
append_figure $out/final.txt "drc_markers $markers"
append_figure $out/final.txt "drc_markers_at_macros $macro_markers"
append_figure $out/final.txt "wiring_faults $wiring_faults"
append_figure $out/final.txt "design_routed $routed"
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/setup_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $out/hold_paths_$corner.rpt
}
check_scan_enable $out/final.txt

if {$markers > 0 || !$routed || $wiring_faults > 0} {
  error "finish: $markers router markers, $wiring_faults wiring faults, routed $routed"
}
