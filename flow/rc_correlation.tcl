# Wire RC and setup slack of the routed block: global-route estimate against extraction

proc env_value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "rc correlation: $name is not set"
  }
  return $::env($name)
}

set tech_file [env_value RC_TECH]
set database [env_value RC_DB]
set sdc [env_value RC_SDC]
set rc_file [env_value RC_RC]
set rules [env_value RC_RULES]
set out [env_value RC_OUT]
set adjustment_file [env_value RC_ROUTE_ADJUSTMENT]
set lanes [env_value RC_LANES]
set clock_spef [env_value RC_CLOCK_SPEF]
set step [env_value RC_STEP]
if {$step ni {measure refit}} {
  error "rc correlation: RC_STEP must be measure or refit, not '$step'"
}
set suffix [expr {$step eq "refit" ? "_fitted" : ""}]
set fitted [expr {$step eq "refit" ? [env_value RC_FITTED] : ""}]
foreach file [concat [list $tech_file $database $sdc $rc_file $rules $clock_spef $adjustment_file] $fitted] {
  if {![file readable $file]} {
    error "rc correlation: cannot read $file"
  }
}
file mkdir $out

# Slow corner, with the flow's wire values and routing layers
source $tech_file
foreach lib $tech(lib,ss) {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
source $rc_file
if {$fitted ne ""} {
  source $fitted
}
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set signal_layers $tech(min_signal_layer)-$tech(max_signal_layer)
set_routing_layers -signal $signal_layers -clock M4-$tech(max_signal_layer)
set handle [open $out/signal_layers.txt w]
puts $handle $signal_layers
close $handle

# Values in force for the estimates
report_layer_rc -corner [sta::cmd_corner] > $out/layer_rc$suffix.txt

# Worst setup slack of every endpoint, one line each
proc write_slacks {file} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
      dict set worst $endpoint $slack
    }
  }
  set handle [open $file w]
  puts $handle "endpoint\tslack_ps"
  dict for {endpoint slack} $worst {
    puts $handle "$endpoint\t$slack"
  }
  close $handle
  return [dict size $worst]
}

# Path points of the worst paths, for the nets behind a difference: each pin
# with its arrival, and for a driver its net and wire capacitance. With a list
# of pins for an endpoint, its path is timed through those drivers. Returns
# the drivers of each endpoint's path.
proc write_points {file endpoints {through {}}} {
  set scene [sta::cmd_scene]
  set handle [open $file w]
  puts $handle "endpoint\tpin\tarrival_ps\trequired_ps\tnet\twire_ff"
  set drivers [dict create]
  foreach endpoint $endpoints {
    set object [get_pins -quiet $endpoint]
    if {$object eq ""} {
      set object [get_ports $endpoint]
    }
    set options {}
    if {[dict exists $through $endpoint]} {
      foreach pin [dict get $through $endpoint] {
        lappend options -through [get_pins $pin]
      }
    }
    set path [lindex [find_timing_paths -path_delay max {*}$options -to $object] 0]
    if {$path eq ""} {
      error "rc correlation: no path to $endpoint through the drivers of the other view"
    }
    set points [get_property $path points]

    # A register's clock pin goes first, so that its output net is a share of its own.
    set start [get_property [lindex $points 0] pin]
    if {![get_property $start is_port]} {
      foreach clock_pin [get_pins -quiet -of_objects [get_property $start instance] -filter "is_register_clock == 1"] {
        puts $handle [join [list $endpoint [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise] \
          "" "" ""] "\t"]
      }
    }
    foreach point $points {
      set pin [get_property $point pin]
      set net ""
      set wire ""
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set found [get_nets -quiet -of_objects $pin]
        if {$found ne ""} {
          set net [get_full_name $found]
          set wire [format %.4f [expr {[$found wire_capacitance $scene max] * 1e15}]]
          dict lappend drivers $endpoint [get_full_name $pin]
        }
      }
      puts $handle [join [list $endpoint [get_full_name $pin] [get_property $point arrival] \
        [get_property $point required] $net $wire] "\t"]
    }
  }
  close $handle
  return $drivers
}

proc worst_endpoints {file count} {
  set rows {}
  set handle [open $file]
  gets $handle
  while {[gets $handle line] >= 0} {
    lappend rows [split $line "\t"]
  }
  close $handle
  return [lmap row [lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]] {lindex $row 0}]
}

# Estimate
#
# The routed block is routed globally once more, with the layer adjustments
# that the flow's global routing takes at the block's lane count, and timed on those routes as the flow times it before
# detailed routing: signal nets on the estimate, and clock nets on the
# parasitics that global routing extracted from its trial route. Every clock
# net of the block must be in that file.
proc estimate {} {
  estimate_parasitics -global_routing
  read_spef $::clock_spef
}

set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
}
set handle [open $clock_spef]
set clock_names {}
set name_map [dict create]
set section ""
while {[gets $handle line] >= 0} {
  if {[regexp {^\*(NAME_MAP|PORTS)$} $line -> section]} {
    continue
  }
  if {$section eq "NAME_MAP" && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
    dict set name_map "*$index" $name
  } elseif {[regexp {^\*D_NET (\S+) } $line -> name]} {
    if {[dict exists $name_map $name]} {
      set name [dict get $name_map $name]
    }
    lappend clock_names $name
  }
}
close $handle
set missing 0
foreach name $clock_names {
  if {[get_nets -quiet $name] eq ""} {
    incr missing
  }
}
if {[llength $clock_names] != $clock_nets || $missing > 0} {
  error "rc correlation: $clock_spef holds [llength $clock_names] nets ($missing not in the block) for $clock_nets clock nets"
}
puts "rc correlation: $clock_nets clock nets timed on the parasitics of global routing"

source $adjustment_file
set adjustments [set_route_layer_adjustments $lanes]
set handle [open $out/layer_adjustments.txt w]
puts $handle $adjustments
close $handle
puts "rc correlation: layer adjustments at $lanes lanes: $adjustments"
global_route
estimate
set endpoints [write_slacks $out/slack_estimate$suffix.tsv]
puts "rc correlation: $endpoints endpoints timed on the global-route estimate"

# The estimate's worst path of each endpoint that the check may judge
if {$step eq "measure"} {
  set estimate_recorded [worst_endpoints $out/slack_estimate.tsv 400]
  set estimate_drivers [write_points $out/points_estimate.tsv $estimate_recorded]
}


# A refit times the estimate with the fitted wire values only.
if {$step eq "refit"} {
  exit 0
}

# Extraction, with the flow's rules
extract_parasitics -ext_model_file $rules
write_spef $out/extracted.spef
read_spef $out/extracted.spef
set endpoints [write_slacks $out/slack_extracted.tsv]
puts "rc correlation: $endpoints endpoints timed on extracted parasitics"

# The estimate's worst paths on extracted wires, and the worst extracted path
# of each endpoint that the check may judge, on extracted wires and then on the
# estimate once more, each through the same drivers
write_points $out/points_estimate_extracted.tsv $estimate_recorded $estimate_drivers
set recorded [lsort -unique [concat [worst_endpoints $out/slack_estimate.tsv 300] \
  [worst_endpoints $out/slack_extracted.tsv 300]]]
set drivers [write_points $out/points_extracted.tsv $recorded]
estimate
write_points $out/points_extracted_estimate.tsv $recorded $drivers
extract_parasitics -ext_model_file $rules
read_spef $out/extracted.spef

# Per net: centre-line length on each layer, vias on each cut layer, and the
# extracted resistance and capacitance, couplings included
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set layers {M1 M2 M3 M4 M5 M6 M7}
set cuts {V1 V2 V3 V4 V5 V6}
set handle [open $out/nets.tsv w]
puts $handle [join [concat net kind [lmap layer $layers {format length_%s_um $layer}] \
  [lmap cut $cuts {format vias_%s $cut}] resistance_ohm capacitance_ff] "\t"]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set kind signal
  if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    set kind clock
  }
  foreach name [concat $layers $cuts] {
    set amount($name) 0
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set cut [string map {M V} [[$via getBottomLayer] getName]]
      if {![info exists amount($cut)]} {
        error "rc correlation: via $cut on net [$net getName] is outside the signal layers"
      }
      incr amount($cut)
    } elseif {![$shapes isPatch]} {
      set layer [[$shape getTechLayer] getName]
      if {![info exists amount($layer)]} {
        error "rc correlation: wire on $layer on net [$net getName] is outside the signal layers"
      }
      set long [expr {max([$shape getDX], [$shape getDY])}]
      set short [expr {min([$shape getDX], [$shape getDY])}]
      set amount($layer) [expr {$amount($layer) + $long - $short}]
    }
  }
  set lengths [lmap layer $layers {format %.4f [expr {double($amount($layer)) / $units}]}]
  set vias [lmap cut $cuts {set amount($cut)}]
  puts $handle [join [concat [list [$net getName] $kind] $lengths $vias \
    [list [$net getTotalResistance 0] [$net getTotalCapacitance 0 1]]] "\t"]
  incr nets
}
close $handle
puts "rc correlation: $nets routed nets written"
exit 0
