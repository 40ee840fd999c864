# Metal-only ECO: spacing of a clock net with a non-default rule to the nearest other wire
source [file join [file dirname [info script]] .. layout_setup.tcl]

foreach lef $tech(lef) {
  read_lef $lef
}
read_def [env_value SPACING_DEF]
set block [ord::get_db_block]

# Wire shapes by layer, in buckets of 2 um
set bucket [expr {2 * [$block getDbUnitsPerMicron]}]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set shapes [dict create]

proc add_shape {net layer box} {
  global bucket grid
  lassign $box x0 y0 x1 y1
  for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
    for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
      lappend grid($layer,$i,$j) [list $net {*}$box]
    }
  }
}

foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {![$shape isVia]} {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set layer [[$shape getTechLayer] getName]
        add_shape $name $layer $box
        dict lappend shapes $name [list $layer {*}$box]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        add_shape $name [[$sbox getTechLayer] getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}

# Nearest other wire on the same layer, per layer of one net
proc nearest_by_layer {name {only {}}} {
  global bucket grid shapes
  set nearest [dict create]
  foreach entry [dict get $shapes $name] {
    lassign $entry layer x0 y0 x1 y1
    for {set i [expr {$x0 / $bucket - 1}]} {$i <= $x1 / $bucket + 1} {incr i} {
      for {set j [expr {$y0 / $bucket - 1}]} {$j <= $y1 / $bucket + 1} {incr j} {
        if {![info exists grid($layer,$i,$j)]} {
          continue
        }
        foreach other $grid($layer,$i,$j) {
          lassign $other other_net a0 b0 a1 b1
          if {$other_net eq $name || ([dict size $only] > 0 && ![dict exists $only $other_net])} {
            continue
          }
          set dx [expr {max(0, $a0 - $x1, $x0 - $a1)}]
          set dy [expr {max(0, $b0 - $y1, $y0 - $b1)}]
          set gap [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
          if {![dict exists $nearest $layer] || $gap < [lindex [dict get $nearest $layer] 0]} {
            dict set nearest $layer [list $gap $other_net]
          }
        }
      }
    }
  }
  return $nearest
}

# The net: named, or the rule net whose wires come nearest the touched nets
set chosen [expr {[info exists ::env(SPACING_NET)] ? $::env(SPACING_NET) : ""}]
if {$chosen eq ""} {
  set touched [dict create]
  set list [open [env_value SPACING_TOUCHED]]
  foreach line [split [read $list] "\n"] {
    if {$line ne ""} {
      dict set touched $line 1
    }
  }
  close $list
  set best ""
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getNonDefaultRule] eq "NULL" || ![dict exists $shapes $name] || [dict exists $touched $name]} {
      continue
    }
    dict for {layer found} [nearest_by_layer $name $touched] {
      lassign $found gap other
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $name]
      }
    }
  }
  if {$best eq ""} {
    error "rule spacing: no net with a non-default rule lies beside a touched net"
  }
  set chosen [lindex $best 1]
}

set net [$block findNet $chosen]
if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
  error "rule spacing: $chosen is not a net with a non-default rule"
}
set rule [$net getNonDefaultRule]
set dbu [$block getDbUnitsPerMicron]
set extra_demand [expr {round([env_value SPACING_EXTRA_UM] * $dbu)}]
# Against the start where it is given: the router keeps the rule's spacing
# but where it reaches a pin, so a layer fails where the result comes nearer
# than both the rule and the start.
set start_nearest [dict create]
if {[info exists ::env(SPACING_START)] && $::env(SPACING_START) ne ""} {
  set handle [open $::env(SPACING_START)]
  foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] eq "layer"} {
      dict set start_nearest [lindex $line 1] [expr {round([lindex $line 7] * $dbu)}]
    }
  }
  close $handle
}
set short 0
set out [open [env_value SPACING_OUT] w]
puts $out "net $chosen"
puts $out "rule [$rule getName]"
dict for {layer found} [nearest_by_layer $chosen] {
  lassign $found gap other
  set layer_rule [$rule getLayerRule [[ord::get_db_tech] findLayer $layer]]
  set needed [expr {$layer_rule eq "NULL" ? 0 : [$layer_rule getSpacing]}]
  if {[dict exists $start_nearest $layer]} {
    set needed [expr {min($needed, [dict get $start_nearest $layer])}]
  }
  set needed [expr {$needed + $extra_demand}]
  set width [expr {$layer_rule eq "NULL" ? 0 : [$layer_rule getWidth]}]
  puts $out [format "layer %s rule_width_um %.3f bound_um %.3f nearest_um %.3f nearest_net %s rule_spacing_um %.3f" \
    $layer [expr {double($width) / $dbu}] [expr {double($needed) / $dbu}] [expr {$gap / $dbu}] $other \
    [expr {$layer_rule eq "NULL" ? 0.0 : double([$layer_rule getSpacing]) / $dbu}]]
  if {$gap < $needed} {
    incr short
  }
}
close $out
puts "rule spacing: $chosen, [$rule getName], layers under their bound: $short"
if {$short > 0 && [env_value SPACING_JUDGE]} {
  error "rule spacing: $chosen has $short layers with a wire nearer than the rule's spacing and the start's"
}
