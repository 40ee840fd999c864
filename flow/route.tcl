# Global routing with timing repair, or detailed routing with post-route repair
source [file join [file dirname [info script]] backend_setup.tcl]

open_corners [env_value LAYOUT_IN]
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
set block [ord::get_db_block]
set out [env_value LAYOUT_OUT]
file mkdir $out
set step [env_value ROUTE_STEP]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set cells_before [llength [$block getInsts]]

if {$step eq "global"} {
  # The layer adjustments of the lane count (flow/route_adjustment.tcl)
  source [file join [file dirname [info script]] route_adjustment.tcl]
  puts "route: layer adjustments [set_route_layer_adjustments [env_value LAYOUT_LANES]]"

  global_route -congestion_report_file $out/congestion.rpt -verbose
  set clock_spef $out/clock.spef
  set clock_nets [write_clock_parasitics $rules $clock_spef $out/clock_trial_drc.rpt]
  estimate_global_routes $clock_spef
  write_figures $out/global_route_before_repair.txt global_route_before_repair

  # Repair on the global routes
  #
  # The scan-enable tree is repaired first. After setup repair, one of its
  # nets (an INVx2 driving 29 fF) read 116 ps of slew where the estimate of
  # the same routes gives 340 ps, so a repair at that point left it alone.
  repair_scan_enable
  lassign [strengthen_weak_drivers] weak_resized weak_over
  late_net_rules
  repair_design
  hold_buffers_only {repair_timing -setup -setup_margin 5} 0
  hold_buffers_only {repair_timing -hold -setup_margin 5 -hold_margin 5}
  lassign [strengthen_weak_drivers] weak_resized_again weak_over
  incr weak_resized $weak_resized_again

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/congestion_after_repair.rpt
  check_placement -verbose

  estimate_global_routes $clock_spef

  # The repairs and the incremental route after the scan-enable repair can
  # take a net of its tree over a limit again: three pins on layout host-1
  # (run record Host bus drivers). A second round
  # on the final global routes mends them ahead of the check.
  set scan_enable_failing [llength [scan_enable_tree_failing]]
  if {$scan_enable_failing > 0} {
    puts "route: $scan_enable_failing pins of the scan-enable tree break a limit, repaired again"
    global_route -start_incremental
    repair_scan_enable
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/congestion_after_scan_enable.rpt
    check_placement -verbose
    estimate_global_routes $clock_spef
  }
  write_figures $out/global_route.txt global_route
  append_figure $out/global_route.txt "clock_nets_extracted $clock_nets"
  append_figure $out/global_route.txt "repair_cells [expr {[llength [$block getInsts]] - $cells_before}]"
  append_figure $out/global_route.txt "weak_drivers_resized $weak_resized"
  append_figure $out/global_route.txt "weak_drivers_over [lindex [strengthen_weak_drivers 0] 1]"
  append_figure $out/global_route.txt "scan_enable_repaired_again $scan_enable_failing"
  save_stage $out
  check_scan_enable $out/global_route.txt
} elseif {$step eq "detail"} {
  # Detailed route
  route_in_detail $out/route_drc.rpt

  # Repair on extracted wires, in ps
  #
  # Setup aims at 36 ps at the flow's 909 ps. No release may read less than
  # release 1.0's +31.1 ps at sign-off, nor release 2.0 less than its
  # candidate's +40.1 ps at 1.1 GHz. Sign-off read 7 to 9 ps above the
  # finished layout on layouts 21 and 22, whose worst paths cross between gate
  # groups of a lane, but only 5.5 ps above it on host-2 (+32.7 ps routed with
  # an aim of 30 ps, +38.2 ps signed off). Aimed at 36 ps, host-3 routed at
  # +36.5 ps and read +41.4 ps (run record Host bus drivers).
  set setup_margin 36
  set hold_margin 3
  # The rounds mix setup and hold, so the delay cells stay barred and hold
  # is padded with BUFx2 and BUFx4 here.
  hold_buffers_only {repair_after_route $setup_margin $hold_margin $rules} 0

  # The repair on extracted wires can take a net of the scan-enable tree over
  # a limit again (7 pins on layout rel23-10). Those nets are repaired once
  # more, the new and moved cells' nets lose their wires, and the router
  # wires them again.
  set scan_enable_failing [llength [scan_enable_tree_failing]]
  if {$scan_enable_failing > 0} {
    puts "route: $scan_enable_failing pins of the scan-enable tree break a limit, repaired again"
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
    repair_scan_enable
    detailed_placement
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name]
          && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental
    route_in_detail $out/route_drc.rpt
    extract_for_timing $rules $out/$design.spef
  }

  # Checks
  #
  # The router's checker runs on the whole die once more, since the repair
  # rounds reroute only what they touched.
  lassign [check_routing $out/drc.rpt] markers macro_markers
  if {![design_is_routed -verbose]} {
    error "route: nets are left unrouted"
  }
  set lef [open [lindex $tech(lef) 0]]
  set antenna_rules [regexp -all {ANTENNA} [read $lef]]
  close $lef
  set antenna_violations [check_antennas -report_file $out/antenna.rpt]

  # The database is written before extraction, which drops the router's patches.
  save_stage $out
  write_verilog $out/$design.v

  extract_for_timing $rules $out/$design.spef
  write_figures $out/route.txt route
  append_figure $out/route.txt "drc_markers $markers"
  append_figure $out/route.txt "drc_markers_at_macros $macro_markers"
  append_figure $out/route.txt "antenna_rules $antenna_rules"
  append_figure $out/route.txt "antenna_violations $antenna_violations"
  append_figure $out/route.txt "repair_cells [expr {[llength [$block getInsts]] - $cells_before}]"
  append_figure $out/route.txt "weak_drivers_over [lindex [strengthen_weak_drivers 0] 1]"
  append_figure $out/route.txt "scan_enable_repaired_again $scan_enable_failing"
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $out/setup_paths_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
      -digits 1 > $out/hold_paths_$corner.rpt
  }
  check_scan_enable $out/route.txt
} else {
  error "route: unknown step $step"
}
