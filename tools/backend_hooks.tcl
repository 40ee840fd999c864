# Steps of the clock tree, routing and finishing stages that use the place-and-route tool's own commands

# Skew and slew limits of the clock tree builder, in the session's time unit.
# The tree is built without looking at the data paths. Left to spend skew on
# them, the builder clocked the gates of one lane up to 10 ps apart and the
# ungated registers last, which paths between the gated stages paid for.
# The builder may also copy a cell of the clock network, and it copied the
# core clock's root buffer at the port: a leaf buffer 105 um east then drove
# both copies, and the ungated registers of two lanes came 50 ps after the
# mean. No cell of the clock network is copied.
proc clock_tree_limits {slew skew} {
  return [list -max_slew $slew -max_skew $skew -no_timing -no_gate_clones]
}

# Skew of a standing tree evened out after its cells were sized, without
# looking at the data paths, as the tree was built
proc even_clock_tree {slew skew} {
  repair_clock_tree -max_slew $slew -max_skew $skew -no_timing
}

# Extracted parasitics of some nets, from a detailed route of the whole block
# that is then taken back with its wires. Couplings are written as capacitance
# to ground, since a coupling would name a node of a net outside the file.
proc trial_route_parasitics {nets rules spef drc_file} {
  begin_trial
  detailed_route -output_drc $drc_file -verbose 0 -no_timing
  extract_parasitics -ext_model_file $rules -coupling_threshold 1e6
  write_spef -nets [get_nets $nets] $spef
  end_trial -undo
}

# Detailed routing without the router's timing mode. With it, the router gives
# late nets free neighbouring tracks that no estimate before routing sees, and
# the worst paths came out up to 31 ps faster than estimated. Late nets get
# their layers at global routing and their repair on the global-route estimate.
proc route_in_detail {drc_file} {
  detailed_route -output_drc $drc_file -verbose 1 -no_timing
}

# Repair on the global routes gives long late nets a rule that keeps the next
# tracks free, so that the room which the detailed router would otherwise give
# them unseen is part of the estimate.
proc late_net_rules {} {
  set_opt_config -wide_late_nets 1
}

# Timing repair on extracted wires: each round repairs, routes the changed nets
# again and extracts, and a round that loses is taken back. Its routing is
# without the timing mode too, and late long nets are not moved up to faster
# layers after global routing.
proc repair_after_route {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args [list -no_timing] -skip_layers
}

# The router's check of the whole die. It returns the marker count and how
# many of those markers name a macro among their sources.
proc check_routing {file} {
  drt::check_drc -output_file $file
  set block [ord::get_db_block]
  set markers 0
  set at_macros 0
  set report [open $file]
  while {[gets $report line] >= 0} {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr markers
    } elseif {[string match "srcs:*" $line]} {
      foreach source [regexp -all -inline {inst:\S+} $line] {
        set inst [$block findInst [string range $source 5 end]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
          incr at_macros
          break
        }
      }
    }
  }
  close $report
  return [list $markers $at_macros]
}

# Gates with two inputs on one net are timed with those inputs one by one, as a
# timer without joint switching times them. With joint switching (the tool's
# default) the timing-model writer took such a pair's joint speed for every
# early arc of the gate, also from an input that the pair does not drive, and
# put out_ready's hold in the release 2.0 model 11.3 ps above the block's own
# timing at SS. The models and the check's in-context timing both use this.
proc time_inputs_apart {} {
  set_joint_inputs 0
}

# Detailed routing that hands back a pin with no way in instead of stopping on
# it. The router stops with DRT-0073 when held wiring shuts a pin in; the
# caller gets {instance pin} and may free the wires over it. An empty list
# means that the route ended.
proc route_or_shut_in_pin {drc_file} {
  utl::teeStringBegin
  set failed [catch {route_in_detail $drc_file} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    return {}
  }
  if {[regexp {No access point for (\S+)/(\S+) } $log -> inst pin]} {
    return [list $inst $pin]
  }
  error $message
}

# Opens, dead ends, rings and joints in the wiring by metal alone
proc wiring_faults {} {
  return [check_wiring]
}

