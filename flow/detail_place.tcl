# Detailed placement stage
source [file join [file dirname [info script]] layout_setup.tcl]

open_stage [env_value LAYOUT_IN]
set block [ord::get_db_block]
set_routing_layers -signal $tech(min_signal_layer)-$tech(max_signal_layer) -clock M4-$tech(max_signal_layer)

detailed_placement
improve_placement
check_placement -verbose

# First setup repair
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Reports
set out [env_value LAYOUT_OUT]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths.rpt

# Figures, one a line, in ps and um
set summary [open $out/placement.txt w]
puts $summary "stage place"
foreach clock {clk_core clk_host} {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "detail place: no setup path for $clock"
  }
  set failing [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $summary [format "setup_wns_ps ss %s %.1f" $clock [get_property [lindex $paths 0] slack]]
  puts $summary [format "setup_tns_ps ss %s %.1f" $clock $tns]
  puts $summary [format "setup_failing ss %s %d" $clock [llength $failing]]
}
puts $summary [format "hold_wns_ps ss %.1f" [sta::worst_slack -min]]

set cells 0
set taps 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
array set vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] in $tech(tap_cell)} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> threshold]} {
      incr vt($threshold)
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts $summary "cells $cells"
puts $summary "tap_cells $taps"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $summary [format "lvt_pct %.1f" [expr {100.0 * $vt(L) / $cells}]]
puts $summary [format "rvt_pct %.1f" [expr {100.0 * $vt(R) / $cells}]]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $vt(SL) / $cells}]]
close $summary

# Routing layers as the database holds them, for the floorplan check
set layers [[ord::get_db] getTech]
set settings [open $out/layout_settings.txt w]
puts $settings "signal_layers [[$layers findRoutingLayer [$block getMinRoutingLayer]] getName] [[$layers findRoutingLayer [$block getMaxRoutingLayer]] getName]"
close $settings

save_stage $out
write_verilog $out/$design.v
