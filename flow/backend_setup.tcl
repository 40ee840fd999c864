# Shared set-up of the clock tree, routing, ECO and finishing stages
source [file join [file dirname [info script]] layout_setup.tcl]
source [env_value BACKEND_HOOKS]

# Slow and fast corners in one session, so that every repair sees both. The
# SRAMs have a typical view only, and it serves at each corner with the
# derate of the constraints.
set corners {ss ff}

proc open_corners {db} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib $::tech(lib,$corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $db
  source [env_value LAYOUT_RC]
  set_upper_layer_rc
  apply_dont_use
  set_routing_layers -signal $::tech(min_signal_layer)-$::tech(max_signal_layer) \
    -clock M4-$::tech(max_signal_layer)
}

# The platform leaves M8 and M9 without resistance, which stops drop
# analysis and extraction over the mesh. The values are those of the
# extraction rules.
proc set_upper_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# The mode's constraints, read again whenever the clock tree changes, since
# port budgets count from the mean clock arrival at the registers
proc read_constraints {} {
  read_sdc [env_value LAYOUT_SDC]
}

# Hold buffers of the set-up
#
# Hold repair picks its buffers itself from all that are not barred, and
# setup repair pads hold too as it finishes. Each repair from the clock tree
# on therefore runs with the buffers outside the set-up's hold list barred,
# and they are freed after it, so its setup side sees that narrow choice as
# well. The setup repair of detailed placement, which pads 22 ends before
# the tree exists, runs unbarred. With the bar there, the placement moved
# and global routing overflowed in the one run made.
#
# The hold list also names delay cells that the don't-use list bars for
# every other use (tech(hold_only), each with its reason in the set-up).
# They are freed only for a call that repairs hold alone (hold 1). Freed for
# a call that repaired setup and hold together, they changed what setup
# repair did, and core setup after the tree fell from +55.7 to +39.3 ps on
# the release 1.1 placement. Setup first with them barred and then hold kept
# +55.7 ps. The hold report fails on any of them outside a hold cell.
proc hold_buffers_only {script {hold 1}} {
  set barred {}
  foreach cell $::tech(buffers) {
    if {$cell ni $::tech(hold_buffers) && $cell ni $::tech(dont_use)} {
      lappend barred $cell
    }
  }
  set_dont_use $barred
  set freed [expr {$hold ? $::tech(hold_only) : {}}]
  if {[llength $freed] > 0} {
    unset_dont_use $freed
  }
  uplevel 1 $script
  unset_dont_use $barred
  if {[llength $freed] > 0} {
    set_dont_use $freed
  }
}

# Latency of a register clock pin at one corner: the rising edge, midway
# between early and late, as the port budgets take it
proc pin_latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Extracted parasitics for the timer, passed through a SPEF file
proc extract_for_timing {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

# Clock-gate groups
#
# A register belongs to the gate that its clock pin reaches through buffers
# and inverters of the tree, or to its unit's ungated group. The unit is a
# lane or the first level of the hierarchy. The spread of mean arrival between
# the groups of one unit is skew that a path between two of its gates sees.
proc clock_group {net cache_name} {
  upvar $cache_name cache
  set name [$net getName]
  if {[dict exists $cache $name]} {
    return [dict get $cache $name]
  }
  set group ungated
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set group [string map {\\ {}} [$inst getName]]
    } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set group [clock_group [$input getNet] cache]
        }
      }
    }
  }
  dict set cache $name $group
  return $group
}

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(gen_lane\[[0-9]+\]\.u_lane)\.} $name -> unit]} {
    return $unit
  }
  return [lindex [split $name .] 0]
}

# Register clock pins of one clock by {unit group}, SRAMs left out
proc gate_groups {clock} {
  set cache [dict create]
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst ref_name] in $::tech(macros)} {
      continue
    }
    set group [clock_group [[sta::sta_to_db_pin $pin] getNet] cache]
    if {$group eq "ungated"} {
      set key [list [unit_of [get_full_name $inst]] ungated]
    } else {
      set key [list [unit_of $group] $group]
    }
    dict lappend groups $key $pin
  }
  return $groups
}

proc mean_latency {pins clock corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_latency $pin $clock $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Clock tree cells
#
# Buffers and clock gates of one clock's tree, each with its depth below the
# clock port, deepest first, so that a cell is sized after the cells that it
# drives.
proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock tree: [$inst getName] has no output"
}

proc clock_tree_cells {port} {
  set block [ord::get_db_block]
  set nets [list [list [[$block findBTerm $port] getNet] 0]]
  set cells {}
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend cells [list $inst [expr {$depth + 1}]]
      lappend nets [list [[signal_output $inst] getNet] [expr {$depth + 1}]]
    }
  }
  return [lsort -integer -decreasing -index 1 $cells]
}

proc sta_cell {inst} {
  set cell [get_cells -quiet [$inst getName]]
  if {[llength $cell] != 1} {
    error "clock tree: no single cell named [$inst getName] in the timer"
  }
  return $cell
}

proc net_slew {cell} {
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Smallest of the sizes (weakest first) at which a clock cell keeps the slew
# on its net within the limit, or the strongest. Returns the size chosen.
proc size_to_slew {inst sizes limit} {
  set cell [sta_cell $inst]
  foreach size $sizes {
    replace_cell $cell $size
    if {[net_slew $cell] <= $limit} {
      break
    }
  }
  return $size
}

# Mean arrival of a group, from at most this many of its registers
set group_sample 16

proc group_mean {pins clock corner} {
  set step [expr {max(1, [llength $pins] / $::group_sample)}]
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend sample [lindex $pins $index]
  }
  return [mean_latency $sample $clock $corner]
}

# Each clock gate takes the size, among those that keep its slew within the
# limit, that brings its registers nearest to its unit's ungated registers,
# or, in a unit without them, to the unit's earliest group. Returns the count
# of gates resized.
proc balance_gate_groups {clock corner sizes limit} {
  set groups [gate_groups $clock]
  set means [dict create]
  dict for {key pins} $groups {
    dict set means $key [group_mean $pins $clock $corner]
  }
  set targets [dict create]
  dict for {key mean} $means {
    lassign $key unit group
    if {[dict exists $means [list $unit ungated]]} {
      dict set targets $unit [dict get $means [list $unit ungated]]
    } elseif {![dict exists $targets $unit] || $mean < [dict get $targets $unit]} {
      dict set targets $unit $mean
    }
  }
  set resized 0
  dict for {key pins} $groups {
    lassign $key unit group
    if {$group eq "ungated"} {
      continue
    }
    set gate [get_cells $group]
    set master [get_property $gate ref_name]
    set best $master
    set best_offset ""
    foreach size $sizes {
      replace_cell $gate $size
      if {[net_slew $gate] > $limit && $size ne [lindex $sizes end]} {
        continue
      }
      set offset [expr {abs([group_mean $pins $clock $corner] - [dict get $targets $unit])}]
      if {$best_offset eq "" || $offset < $best_offset - 0.5} {
        set best $size
        set best_offset $offset
      }
    }
    replace_cell $gate $best
    if {$best ne $master} {
      incr resized
    }
  }
  return $resized
}

# Clock wires before detailed routing
#
# Clock nets keep a wider spacing on the upper levels of the tree and have
# fewer neighbours, so the per-layer signal values time them about a fifth
# too heavy (Layer RC: the path half). From global routing on they are timed
# on their own extracted wires, from a trial detailed route, and the estimate
# covers the signal nets alone.
proc clock_net_names {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc spef_net_count {spef} {
  set handle [open $spef]
  set count 0
  while {[gets $handle line] >= 0} {
    if {[string match "*D_NET *" $line]} {
      incr count
    }
  }
  close $handle
  return $count
}

proc write_clock_parasitics {rules spef drc_file} {
  set names [clock_net_names]
  trial_route_parasitics $names $rules $spef $drc_file
  set written [spef_net_count $spef]
  if {$written != [llength $names]} {
    error "clock wires: $written of [llength $names] clock nets in $spef"
  }
  return $written
}

proc estimate_global_routes {clock_spef} {
  estimate_parasitics -global_routing
  read_spef $clock_spef
}

# Weak drivers of long nets
#
# The estimate before routing gives each layer its mean capacitance, while a
# wire in a crowded stretch over the lanes picks up more from its neighbours:
# 22 to 36% on the nets behind the worst endpoints of the release 1.0 run.
# Their drivers turned that excess into path delay at 0.6 to 0.72 of their
# drive resistance (the steeper Liberty slope at SS), the slower edge handed
# to the next cell included. Half of the 15 ps that the layer RC check allows
# a path goes to one net, since two such nets were seen on one path, so a
# driver on a near-critical path must keep
# R * C_wire <= 7.5 / (0.36 * 0.72) = 29 ps. An x1 gate (10 to 14 kohm) then
# drives at most 2 to 3 fF of wire, about 15 um, an x2 twice that and an x4
# four times. Near-critical means within 100 ps of failing setup, which takes
# in the 200 worst endpoints that the check judges (78 ps in the release 1.0
# run) and what later stages move.
set weak_driver_limit_ps 29.0
set weak_driver_slack_ps 100.0
set weak_driver_buffer BUFx2_ASAP7_75t_L

# Host bus port paths
#
# The nets between a host bus port and its first register or macro, at most
# port_path_depth cells from the port, are judged whatever their slack. The
# host clock keeps 909 ps at both speed grades while every core path gains
# 91 ps at 1.0 GHz, so there the host bus's port paths are the 200 worst
# endpoints that the layer RC check judges, although the flow, at 909 ps,
# sees them outside the near-critical window. The core's ports gain the 91 ps
# with the rest of the core, and the window serves them. Their wires run in the
# host bus bundles over the macros, with neighbours on both sides, where
# extraction gave up to 57% more capacitance than the layer values
# (hbus_out_data[228] of the release 2.0 candidate, 6.05 against 9.53 fF),
# so the same reasoning as above gives R * C_wire <= 7.5 / (0.57 * 0.72)
# = 18 ps for them (run record Host bus drivers).
set port_path_ports hbus_*
set port_path_depth 3
set port_path_limit_ps 18.0

# Sizes of one cell kind and threshold, from the library of the cell, weakest
# first by the drive resistance of the given output. Areas do not rank them:
# XOR2x2 is smaller than XOR2x1.
proc cell_sizes {cell pin_name} {
  if {![regexp {^(.+?)x(\d+(p\d+)?f?)_ASAP7_75t_([A-Z]+)$} [get_name $cell] -> kind drive - flavour]} {
    return {}
  }
  set library [get_name [get_property $cell library]]
  set pins [lsort [lmap pin [get_lib_pins -quiet $library/[get_name $cell]/*] {get_name $pin}]]
  set sizes {}
  foreach candidate [get_lib_cells -quiet $library/${kind}x*_ASAP7_75t_$flavour] {
    set name [get_name $candidate]
    if {![regexp "^${kind}x\\d+(p\\d+)?f?_ASAP7_75t_${flavour}\$" $name] || [get_property $candidate dont_use]} {
      continue
    }
    if {[lsort [lmap pin [get_lib_pins -quiet $library/$name/*] {get_name $pin}]] ne $pins} {
      continue
    }
    lappend sizes [list [output_resistance $candidate $pin_name] $name]
  }
  return [lsort -real -decreasing -index 0 $sizes]
}

proc output_resistance {cell pin_name} {
  set library [get_name [get_property $cell library]]
  return [get_property [get_lib_pins $library/[get_name $cell]/$pin_name] drive_resistance]
}

# Each driver that breaks the rule gets the weakest size that keeps to it.
# Where even the strongest is over the limit, a buffer beside the driver takes
# the wire. Returns the count of changed drivers, and with resize 0 it only
# counts those over the limit.
# Database ids of the host bus port paths' nets. From an input the walk goes forward
# through the cells that a net feeds, from an output back through the cell
# that drives it, and it stops at registers and macros, whose nets on the far
# side are not port paths. Clock and supply nets are left out.
proc port_path_nets {} {
  set found [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {![string match $::port_path_ports [$bterm getName]] || $net eq "NULL"
        || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set front [list $net]
    for {set depth 0} {$depth <= $::port_path_depth} {incr depth} {
      set next {}
      foreach net $front {
        dict set found [$net getId] 1
        if {$depth == $::port_path_depth} {
          continue
        }
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [$master isSequential]
              || ($forward && ![$iterm isInputSignal]) || (!$forward && ![$iterm isOutputSignal])} {
            continue
          }
          foreach other [$inst getITerms] {
            set far [$other getNet]
            if {$far eq "NULL" || [$far isSpecial] || [$far getSigType] eq "CLOCK"} {
              continue
            }
            if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
              lappend next $far
            }
          }
        }
      }
      set front $next
    }
  }
  if {[dict size $found] == 0} {
    error "weak drivers: no port path found from $::port_path_ports"
  }
  return $found
}

proc strengthen_weak_drivers {{resize 1}} {
  set scene [sta::find_scene ss]
  set resized 0
  set over 0
  set port_paths [port_path_nets]
  foreach pin [get_pins -hierarchical -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set port [get_property $pin liberty_port]
    if {$net eq "" || $port eq ""} {
      continue
    }
    set db_net [[sta::sta_to_db_pin $pin] getNet]
    if {$db_net ne "NULL" && [dict exists $port_paths [$db_net getId]]} {
      set limit $::port_path_limit_ps
    } elseif {$slack <= $::weak_driver_slack_ps} {
      set limit $::weak_driver_limit_ps
    } else {
      continue
    }
    set wire_ff [expr {[$net wire_capacitance $scene max] * 1e15}]
    set cell [get_property [get_property $pin instance] liberty_cell]
    set pin_name [get_name $port]
    set sizes [cell_sizes $cell $pin_name]
    if {[llength $sizes] == 0 || [llength [get_property $pin clocks]] > 0
        || [[sta::sta_to_db_inst [get_property $pin instance]] isDoNotTouch]} {
      continue
    }
    if {[output_resistance $cell $pin_name] * $wire_ff <= $limit} {
      continue
    }
    foreach size $sizes {
      lassign $size resistance chosen
      if {$resistance * $wire_ff <= $limit} {
        break
      }
    }
    if {$resize && $chosen ne [get_name $cell]} {
      replace_cell [get_property $pin instance] $chosen
      incr resized
      set cell [get_property [get_property $pin instance] liberty_cell]
    }
    if {[output_resistance $cell $pin_name] * $wire_ff <= $limit} {
      continue
    }
    if {!$resize} {
      incr over
      continue
    }

    # No size of the cell is strong enough, so a buffer beside it takes the wire.
    foreach size [cell_sizes [get_lib_cells [get_name [get_property $cell library]]/$::weak_driver_buffer] Y] {
      lassign $size resistance buffer
      if {$resistance * $wire_ff <= $limit} {
        break
      }
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -net [get_full_name $net] -buffer_cell $buffer \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name weak_driver -net_name weak_driver
    incr resized
  }
  return [list $resized $over]
}

# Stage figures
#
# One line a figure, 'key value' or 'key corner group value', in ps and um, so that
# the run table can be built from these files alone.
proc group_slack {group side corner} {
  set paths [find_timing_paths -path_group [list $group] -path_delay $side -scenes $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc group_tns {group side corner {below 0}} {
  set tns 0.0
  set failing [find_timing_paths -path_group [list $group] -path_delay $side -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max $below]
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  return [list $tns [llength $failing]]
}

# Every clock must have paths. The reset bounds (path delay) and the
# asynchronous and gating groups are reported where they hold paths.
proc write_figures {file stage} {
  set block [ord::get_db_block]
  set out [open $file w]
  puts $out "stage $stage"
  foreach corner $::corners {
    foreach group {clk_core clk_host asynchronous {path delay} {gated clock}} {
      set key [string map {" " _} $group]
      foreach {side label} {max setup min hold} {
        set wns [group_slack $group $side $corner]
        if {$wns eq ""} {
          if {$group in {clk_core clk_host}} {
            error "figures: no $label path for $group at $corner"
          }
          continue
        }
        lassign [group_tns $group $side $corner] tns count
        puts $out [format "%s_wns_ps %s %s %.1f" $label $corner $key $wns]
        puts $out [format "%s_tns_ps %s %s %.1f" $label $corner $key $tns]
        puts $out [format "%s_failing %s %s %d" $label $corner $key $count]
      }
    }
  }

  set cells 0
  set cell_area 0.0
  set fixed_area 0.0
  set fill 0
  array set flavour {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [master_area $master]
    if {[$master isBlock] || $name in $::tech(tap_cell)} {
      set fixed_area [expr {$fixed_area + $area}]
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
      incr fill
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        incr flavour($vt)
      }
    }
  }
  with_output_to_variable text {report_check_types -violators -max_slew -max_capacitance -max_fanout}
  puts $out "electrical_violations [regexp -all {VIOLATED} $text]"

  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  puts $out "cells $cells"
  puts $out "fill_cells $fill"
  puts $out [format "cell_area_um2 %.1f" $cell_area]
  puts $out [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
  puts $out [format "slvt_pct %.2f" [expr {100.0 * $flavour(SL) / $cells}]]
  close $out
}

proc append_figure {file line} {
  set out [open $file a]
  puts $out $line
  close $out
}


# Scan-enable tree
#
# scan_en is constant under the case analysis of both modes, so repairs leave
# its tree alone and the timer does not check its slew. The stage that builds
# or loads the tree repairs it with the case lifted, and each later stage
# checks it against every mode's constraints.
proc scan_enable_pins {} {
  set block [ord::get_db_block]
  set names {}
  set nets [list [[$block findBTerm scan_en] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $names
}

proc repair_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  read_constraints
}

# Pins of the tree that break a slew, load or fanout limit under the
# constraints read. The database escapes the brackets of bus bits in its
# names and the timer's report does not, so both are compared unescaped.
proc scan_enable_failing {names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted [string map {\\ {}} $name] 1
  }
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set failing {}
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words end] eq "(VIOLATED)" && [dict exists $wanted [string map {\\ {}} [lindex $words 0]]]} {
      lappend failing [lindex $words 0]
    }
  }
  return $failing
}

# Pins of the tree that break a limit in any mode, with the case lifted
proc scan_enable_tree_failing {} {
  set names [scan_enable_pins]
  set failing {}
  foreach sdc [env_value LAYOUT_MODE_SDCS] {
    read_sdc $sdc
    unset_case_analysis [get_ports scan_en]
    lappend failing {*}[scan_enable_failing $names]
  }
  read_constraints
  return [lsort -unique $failing]
}

proc check_scan_enable {figures} {
  set names [scan_enable_pins]
  if {[llength $names] < 2} {
    error "scan enable: no tree found behind scan_en"
  }
  foreach sdc [env_value LAYOUT_MODE_SDCS] {
    read_sdc $sdc
    unset_case_analysis [get_ports scan_en]
    set worst 0.0
    foreach name $names {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "scan enable: no pin $name in the timer"
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }

    # Arrival at the scan enables after the pin: the spread that the interface
    # notes' rule for changing scan_en between clock edges has to cover
    set port [sta::find_pin scan_en]
    set port_late [get_property $port arrival_max_rise]
    set port_early [get_property $port arrival_min_rise]
    set earliest ""
    set latest ""
    set enables 0
    foreach name $names {
      if {![string match */SE $name]} {
        continue
      }
      set pin [sta::find_pin $name]
      foreach edge {rise fall} {
        set late [get_property $pin arrival_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        if {![string is double -strict $late] || ![string is double -strict $early]
            || abs($late) > 1e6 || abs($early) > 1e6} {
          error "scan enable: $name has no arrival from scan_en"
        }
        set late [expr {$late - $port_late}]
        set early [expr {$early - $port_early}]
        set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
        set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
      }
      incr enables
    }
    if {$enables == 0} {
      error "scan enable: no scan enable pin behind scan_en"
    }
    set failing [scan_enable_failing $names]
    set mode [file rootname [file tail $sdc]]
    append_figure $figures [format "scan_enable_slew_ps %s %.1f" $mode $worst]
    append_figure $figures "scan_enable_violations $mode [llength $failing]"
    append_figure $figures [format "scan_enable_arrival_ps %s %d %.1f %.1f" $mode $enables $earliest $latest]
    if {[llength $failing] > 0} {
      error "scan enable: [llength $failing] pins of the tree break a limit in $mode mode, first [lindex $failing 0]"
    }
  }
  read_constraints
}
