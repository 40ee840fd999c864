# Timing ECO on the routed database
source [file join [file dirname [info script]] backend_setup.tcl]

open_corners [env_value LAYOUT_IN]
set ::clock_tree_built 1
set block [ord::get_db_block]
set out [env_value LAYOUT_OUT]
file mkdir $out
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Parasitics
#
# Sign-off's own files are used where they are given (ECO_SPEF_SS and
# ECO_SPEF_FF), else the routed design is extracted here.
set spef_given 1
foreach corner $corners {
  set variable ECO_SPEF_[string toupper $corner]
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    set spef_given 0
  }
}
if {$spef_given} {
  foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
  }
} else {
  extract_for_timing $rules $out/routed.spef
}
read_constraints
write_figures $out/eco_before.txt eco_before

# What is left to mend
#
# An end misses when its slack is under the ECO's margin, 0 unless
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps) ask for room where sign-off
# reads a few picoseconds worse than this extraction.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne "" ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne "" ? $::env(ECO_HOLD_MARGIN) : 0}]
set setup_misses 0
set hold_misses 0
foreach corner $corners {
  foreach clock {clk_core clk_host} {
    incr setup_misses [lindex [group_tns $clock max $corner $setup_margin] 1]
    incr hold_misses [lindex [group_tns $clock min $corner $hold_margin] 1]
  }
}
with_output_to_variable text {report_check_types -violators -max_slew -max_capacitance -max_fanout}
set limit_misses [regexp -all {VIOLATED} $text]

# Hold at the ends under the margin
#
# The resizer's hold repair took 644 buffers for one end under the margin on
# a respin of release 2.3, most on paths with room, so each end that misses
# gets a hold buffer in front of its pin instead, until it passes or three
# stand there.
proc buffer_hold_ends {margin} {
  set inserted 0
  for {set round 0} {$round < 3} {incr round} {
    set ends [dict create]
    foreach corner $::corners {
      foreach clock {clk_core clk_host} {
        foreach path [find_timing_paths -path_group [list $clock] -path_delay min -scenes $corner \
                        -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
          dict set ends [get_full_name [get_property $path endpoint]] 1
        }
      }
    }
    if {[dict size $ends] == 0} {
      break
    }
    dict for {end found} $ends {
      set load [get_ports -quiet $end]
      if {$load eq ""} {
        set load [get_pins $end]
      }
      insert_buffer -load_pins $load -buffer_cell [lindex $::tech(hold_only) 0] \
        -buffer_name hold_end -net_name hold_end
      incr inserted
    }
  }
  set ::hold_ends_short 0
  foreach corner $::corners {
    foreach clock {clk_core clk_host} {
      incr ::hold_ends_short [lindex [group_tns $clock min $corner $margin] 1]
    }
  }
  return $inserted
}
puts "eco: $setup_misses setup, $hold_misses hold and $limit_misses limit misses"

if {$setup_misses + $hold_misses + $limit_misses == 0} {
  puts "eco: nothing to mend, the routed database passes unchanged"
} else {
  # Cells and places before the edit
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Edit
  #
  # Cells that stand stay LOCKED through legalization, so only new and
  # resized cells move.
  global_route -start_incremental
  if {$limit_misses > 0} {
    repair_design
  }
  if {$setup_misses > 0} {
    hold_buffers_only {repair_timing -setup -setup_margin $setup_margin -skip_pin_swap} 0
  }
  set hold_ends_short 0
  if {$hold_misses > 0} {
    puts "eco: [buffer_hold_ends $hold_margin] hold buffers put in front of the ends under the margin,\
      $hold_ends_short ends still under it"
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets whose pins were added, resized or moved lose their wires and are
  # routed again.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  route_in_detail $out/route_drc.rpt
  check_placement -verbose
}

lassign [check_routing $out/drc.rpt] markers macro_markers
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

# The database is written before extraction, which drops the router's patches.
save_stage $out
extract_for_timing $rules $out/$design.spef
write_figures $out/eco.txt eco
append_figure $out/eco.txt "drc_markers $markers"
append_figure $out/eco.txt "drc_markers_at_macros $macro_markers"
append_figure $out/eco.txt "eco_setup_misses $setup_misses"
append_figure $out/eco.txt "eco_hold_misses $hold_misses"
append_figure $out/eco.txt "eco_hold_ends_short [expr {[info exists hold_ends_short] ? $hold_ends_short : 0}]"
append_figure $out/eco.txt "eco_limit_misses $limit_misses"
check_scan_enable $out/eco.txt
