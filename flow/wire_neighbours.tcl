# Routed wire pieces of signal and clock nets, with the layers' tracks, for flow/tech/wire_neighbours.py

proc env_value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "wire neighbours: $name is not set"
  }
  return $::env($name)
}

set database [env_value NEIGHBOUR_DB]
set out [env_value NEIGHBOUR_OUT]
set tech_file [env_value NEIGHBOUR_TECH]
set rules [env_value NEIGHBOUR_RULES]
if {![file isfile $database] || ![file readable $database]} {
  error "wire neighbours: cannot read the database $database"
}
foreach file [list $tech_file $rules] {
  if {![file readable $file]} {
    error "wire neighbours: cannot read $file"
  }
}
file mkdir $out

# Slow corner, then extraction with the flow's rules, as the layer RC check does
source $tech_file
foreach lib $tech(lib,ss) {
  read_liberty $lib
}
if {[catch {read_db $database} message]} {
  error "wire neighbours: $database is not a database ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "wire neighbours: $database holds no block"
}
set units [$block getDbUnitsPerMicron]

# Layers and tracks
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set handle [open $out/layers.tsv w]
puts $handle [join {layer direction dbu_per_um pitch_dbu width_dbu spacing_dbu rule_spacing_dbu tracks} "\t"]
foreach layer_name $signal_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "wire neighbours: no tracks on $layer_name"
  }
  set direction [$layer getDirection]
  set tracks [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set rule_spacing ""
  foreach rule [$block getNonDefaultRules] {
    foreach layer_rule [$rule getLayerRules] {
      if {[[$layer_rule getLayer] getName] eq $layer_name} {
        lappend rule_spacing "[$rule getName]=[$layer_rule getSpacing]"
      }
    }
  }
  puts $handle [join [list $layer_name $direction $units [$layer getPitch] [$layer getWidth] [$layer getSpacing] \
    [join $rule_spacing ,] [join [lsort -integer -unique $tracks] ,]] "\t"]
}
close $handle

# Routed nets first, since extraction of an unrouted block says nothing useful
set routed 0
set routed_clocks 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  incr routed
  if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    incr routed_clocks
  }
}
if {$routed == 0} {
  error "wire neighbours: $database has no routed wire"
}
if {$routed_clocks == 0} {
  error "wire neighbours: $database has no routed clock net"
}

extract_parasitics -ext_model_file $rules

# Nets and their wire pieces in database units. The kind follows the layer RC
# check: a clock net, or any net with a wider rule, is clock.
set nets [open $out/nets.tsv w]
set pieces [open $out/pieces.tsv w]
set cuts {V1 V2 V3 V4 V5 V6}
puts $nets [join [concat net_id net kind rule [lmap cut $cuts {format vias_%s $cut}] capacitance_ff] "\t"]
puts $pieces [join {net_id layer x_low y_low x_high y_high} "\t"]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set net_id 0
set wired 0
set clock_pieces 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set rule [$net getNonDefaultRule]
  set kind [expr {[$net getSigType] eq "CLOCK" || $rule ne "NULL" ? "clock" : "signal"}]
  foreach cut $cuts {
    set vias($cut) 0
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set cut [string map {M V} [[$via getBottomLayer] getName]]
      if {![info exists vias($cut)]} {
        error "wire neighbours: via $cut on net [$net getName] is outside V1 to V6"
      }
      incr vias($cut)
      continue
    }
    if {[$shapes isPatch]} {
      continue
    }
    set layer_name [[$shape getTechLayer] getName]
    if {$layer_name ni $signal_layers} {
      error "wire neighbours: wire on $layer_name on net [$net getName] is outside M1 to M7"
    }
    puts $pieces [join [list $net_id $layer_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] "\t"]
    incr wired
    if {$kind eq "clock"} {
      incr clock_pieces
    }
  }
  puts $nets [join [concat [list $net_id [$net getName] $kind [expr {$rule eq "NULL" ? "-" : [$rule getName]}]] \
    [lmap cut $cuts {set vias($cut)}] [$net getTotalCapacitance 0 1]] "\t"]
  incr net_id
}
close $nets
close $pieces

if {$wired == 0 || $clock_pieces == 0} {
  error "wire neighbours: $database has $wired wire pieces, $clock_pieces on clock nets"
}
puts "wire neighbours: $net_id routed nets, $wired wire pieces, $clock_pieces of them on clock nets"
exit 0
