# Insertion delay, skew and slew of each clock at one corner

source [file join [file dirname [info script]] backend_setup.tcl]

set corner [env_value CLOCK_CORNER]
define_corners $corner
foreach lib $tech(lib,$corner) {
  read_liberty -corner $corner $lib
}
read_db [env_value LAYOUT_IN]
source [env_value LAYOUT_RC]
set_upper_layer_rc
set ::clock_tree_built 1
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
read_constraints

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $high $mean]
}

# Registers at the ports
#
# scan_en is held constant in the functional mode and the resets reach only
# their synchronizers, so these three ports do not count.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en rst_core_n rst_host_n}} {
    lappend data_inputs $port
  }
}
set port_registers [dict create]
foreach inst [get_fanout -from $data_inputs -endpoints_only -only_cells] {
  dict set port_registers [get_full_name $inst] 1
}
foreach inst [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $inst] 1
}

# Every register must be reached by one of the clocks.
set clocked 0
foreach clock {clk_core clk_host} {
  incr clocked [llength [all_registers -clock $clock -clock_pins]]
}
set unclocked [expr {[llength [all_registers -clock_pins]] - $clocked}]
if {$unclocked != 0} {
  error "clock report: $unclocked register clock pins are reached by no clock"
}

# Gates clocked ahead of the tree's leaves on purpose (flow/cts.tcl), whose
# registers are left out of the balanced skew
set early_gates {}
set list [open [env_value CLOCK_EARLY_GATES]]
foreach line [split [read $list] "\n"] {
  if {$line ne ""} {
    if {[get_cells -quiet $line] eq ""} {
      error "clock report: early clock gate $line is not in the design"
    }
    lappend early_gates $line
  }
}
close $list

set group_cache [dict create]
set port_offset_misses {}
set out [open [env_value CLOCK_REPORT] w]
foreach clock {clk_core clk_host} {
  set registers {}
  set balanced {}
  set early {}
  set at_ports {}
  set slews {}
  set macros {}
  set gates {}
  set missing 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$pin instance]
    set latency [pin_latency $pin $clock $corner]
    if {$latency eq ""} {
      incr missing
      continue
    }
    if {[get_property $inst ref_name] in $tech(macros)} {
      lappend macros [list [get_full_name $inst] $latency]
      continue
    }
    lappend registers $latency
    if {[clock_group [[sta::sta_to_db_pin $pin] getNet] group_cache] in $early_gates} {
      lappend early $latency
    } else {
      lappend balanced $latency
    }
    lappend slews [get_property $pin slew_max_rise]
    if {[dict exists $port_registers [get_full_name $inst]]} {
      lappend at_ports $latency
    }
  }
  foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set pin [get_pins [get_full_name $inst]/CLK]
    set latency [pin_latency $pin $clock $corner]
    if {$latency ne ""} {
      lappend gates $latency
    }
  }
  if {[llength $registers] == 0 || $missing > 0} {
    error "clock report: $missing register clock pins of $clock have no latency from the clock"
  }

  lassign [summary $registers] low high mean
  puts $out [format "registers %s %s %d" $corner $clock [llength $registers]]
  puts $out [format "insertion_ps %s %s %.1f" $corner $clock $mean]
  puts $out [format "insertion_min_ps %s %s %.1f" $corner $clock $low]
  puts $out [format "insertion_max_ps %s %s %.1f" $corner $clock $high]
  puts $out [format "skew_ps %s %s %.1f" $corner $clock [expr {$high - $low}]]
  if {[llength $early] > 0} {
    lassign [summary $balanced] balanced_low balanced_high
    lassign [summary $early] early_low early_high early_mean
    puts $out [format "skew_balanced_ps %s %s %.1f" $corner $clock [expr {$balanced_high - $balanced_low}]]
    puts $out [format "early_registers %s %s %d %.1f %.1f" $corner $clock [llength $early] \
      [expr {$early_low - $mean}] [expr {$early_high - $mean}]]
  }
  puts $out [format "clock_pin_slew_max_ps %s %s %.1f" $corner $clock [tcl::mathfunc::max {*}$slews]]
  if {[llength $at_ports] > 0} {
    set offset 0.0
    foreach latency $at_ports {
      set offset [expr {max($offset, abs($latency - $mean))}]
    }
    puts $out [format "port_registers %s %s %d" $corner $clock [llength $at_ports]]
    puts $out [format "port_register_offset_ps %s %s %.1f" $corner $clock $offset]
    if {[info exists ::env(CLOCK_PORT_OFFSET_MAX_PS)] && $offset > $::env(CLOCK_PORT_OFFSET_MAX_PS)} {
      lappend port_offset_misses [format "%s %.1f ps" $clock $offset]
    }
  }
  if {[llength $gates] > 0} {
    lassign [summary $gates] gate_low gate_high gate_mean
    puts $out [format "clock_gates %s %s %d" $corner $clock [llength $gates]]
    puts $out [format "clock_gate_latency_ps %s %s %.1f %.1f" $corner $clock $gate_low $gate_high]
  }
  set unit_groups [dict create]
  dict for {key pins} [gate_groups $clock] {
    lassign $key unit group
    set latencies [lmap pin $pins {pin_latency $pin $clock $corner}]
    lassign [summary $latencies] group_low group_high group_mean
    dict lappend unit_groups $unit [list $group_mean $group [llength $latencies]]
  }
  set worst_spread 0.0
  dict for {unit groups} $unit_groups {
    set groups [lsort -real -index 0 $groups]
    lassign [lindex $groups 0] early_mean early_group
    lassign [lindex $groups end] late_mean late_group
    set spread [expr {$late_mean - $early_mean}]
    set worst_spread [expr {max($worst_spread, $spread)}]
    puts $out [format "gate_group_spread_ps %s %s %s %.1f %d %s %.1f %s %.1f" $corner $clock $unit $spread \
      [llength $groups] $early_group $early_mean $late_group $late_mean]
  }
  puts $out [format "gate_group_spread_max_ps %s %s %.1f" $corner $clock $worst_spread]
  foreach entry $macros {
    lassign $entry name latency
    puts $out [format "sram_offset_ps %s %s %s %.1f" $corner $clock $name [expr {$latency - $mean}]]
  }
}
close $out

# Sign-off holds every port register within 5% of the period of the mean arrival.
if {[llength $port_offset_misses] > 0} {
  error "clock report: port registers beyond $::env(CLOCK_PORT_OFFSET_MAX_PS) ps of the mean at $corner: [join $port_offset_misses {, }]"
}
