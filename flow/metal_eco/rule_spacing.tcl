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
proc nearest_by_layer {name} {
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
          if {$other_net eq $name} {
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
set chosen [env_value SPACING_NET]
if {$chosen eq ""} {
  set touched {}
  set list [open [env_value SPACING_TOUCHED]]
  foreach line [split [read $list] "\n"] {
    if {$line ne ""} {
      lappend touched $line
    }
  }
  close $list
  set best ""
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getNonDefaultRule] eq "NULL" || ![dict exists $shapes $name] || $name in $touched} {
      continue
    }
    dict for {layer found} [nearest_by_layer $name] {
      lassign $found gap other
      if {$other in $touched && ($best eq "" || $gap < [lindex $best 0])} {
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
set short 0
set out [open [env_value SPACING_OUT] w]
puts $out "net $chosen"
puts $out "rule [$rule getName]"
dict for {layer found} [nearest_by_layer $chosen] {
  lassign $found gap other
  set layer_rule [$rule getLayerRule [[ord::get_db_tech] findLayer $layer]]
  set needed [expr {$layer_rule eq "NULL" ? 0 : [$layer_rule getSpacing] + $extra_demand}]
  set width [expr {$layer_rule eq "NULL" ? 0 : [$layer_rule getWidth]}]
  puts $out [format "layer %s rule_width_um %.3f rule_spacing_um %.3f nearest_um %.3f nearest_net %s" \
    $layer [expr {double($width) / $dbu}] [expr {double($needed) / $dbu}] [expr {$gap / $dbu}] $other]
  if {$gap < $needed} {
    incr short
  }
}
close $out
puts "rule spacing: $chosen, [$rule getName], layers under the rule's spacing: $short"
if {$short > 0} {
  error "rule spacing: $chosen has $short layers with a wire nearer than the rule's spacing"
}
