# Metal-only ECO: the touched nets routed around every other wire, held fixed
source [file join [file dirname [info script]] .. layout_setup.tcl]
source [env_value BACKEND_HOOKS]

foreach lef $tech(lef) {
  read_lef $lef
}
read_def [env_value MECO_PATCHED_DEF]
set block [ord::get_db_block]

set touched [dict create]
set list [open [env_value MECO_TOUCHED]]
foreach name [split [read $list] "\n"] {
  if {$name ne ""} {
    dict set touched $name 1
  }
}
close $list

# Held nets
#
# The router moves wires that it loads as routed to make way for new ones, so
# every net outside the ECO becomes special here, with its wire copied shape by
# shape into special wiring, which the router treats as fixed metal. Only the
# touched nets' wiring leaves this session.
#
# Special wiring carries no non-default rule, so a held clock net would let new
# wires come to the layer's own spacing. Each of its wire shapes gets an
# obstruction grown by the rule's extra spacing for the session, which keeps
# new wires at the rule's spacing from it.
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set held_shapes 0
set rule_keepouts {}
set rule_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $touched $name]} {
    if {[$net getWire] ne "NULL"} {
      error "reroute: touched net $name still has wire"
    }
    dict set touched $name 2
    continue
  }
  set wire [$net getWire]
  set rule [$net getNonDefaultRule]
  if {$wire ne "NULL" && $rule ne "NULL"} {
    incr rule_nets
  }
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        set layer [$shape getTechLayer]
        odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        if {$rule ne "NULL"} {
          set layer_rule [$rule getLayerRule $layer]
          if {$layer_rule ne "NULL"} {
            set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
            if {$extra > 0} {
              lappend rule_keepouts [odb::dbObstruction_create $block $layer \
                [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
                [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}]]
            }
          }
        }
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
dict for {name state} $touched {
  if {$state != 2} {
    error "reroute: touched net $name is not in the patched design"
  }
}
puts "reroute: $held nets held with $held_shapes shapes, [dict size $touched] nets to route"
puts "reroute: $rule_nets held nets keep their non-default rule's spacing by [llength $rule_keepouts] obstructions"

# Route
#
# A pin that had no net in the start (a spare's output, a tie-high cell) got no
# way in from the router, and held wire can shut it in. The router then names
# the pin, and the held nets whose wires cover it are let go and routed again
# with the touched nets, at most MECO_RELEASE_LIMIT of them in all.
proc release_blockers {inst_name pin_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "reroute: no pin $inst_name/$pin_name"
  }
  set box [[$inst findITerm $pin_name] getBBox]
  set margin 100
  set released {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          set layer [$sbox getTechLayer]
        } elseif {[$sbox getTechVia] ne "NULL"} {
          set layer [[$sbox getTechVia] getBottomLayer]
        } else {
          set layer [[$sbox getBlockVia] getBottomLayer]
        }
        if {$layer eq "NULL" || [$layer getName] ni {M1 V1 M2}} {
          continue
        }
        if {[$sbox xMax] < [$box xMin] - $margin || [$sbox xMin] > [$box xMax] + $margin
            || [$sbox yMax] < [$box yMin] - $margin || [$sbox yMin] > [$box yMax] + $margin} {
          continue
        }
        lappend released $net
        break
      }
      if {[lindex $released end] eq $net} {
        break
      }
    }
  }
  foreach net $released {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
  return [lmap net $released {$net getName}]
}

set_routing_layers -signal $tech(min_signal_layer)-$tech(max_signal_layer)
set release_limit [env_value MECO_RELEASE_LIMIT]
set released {}
while 1 {
  global_route -critical_nets_percentage 0
  set shut_in [route_or_shut_in_pin [env_value MECO_ROUTE_DRC]]
  if {[llength $shut_in] == 0} {
    break
  }
  lassign $shut_in inst_name pin_name
  set more [release_blockers $inst_name $pin_name]
  if {[llength $more] == 0} {
    error "reroute: $inst_name/$pin_name has no way in and no held wire covers it"
  }
  lappend released {*}$more
  puts "reroute: $inst_name/$pin_name is shut in, nets let go: $more"
  if {[llength $released] > $release_limit} {
    error "reroute: [llength $released] held nets let go, over MECO_RELEASE_LIMIT ($release_limit)"
  }
}

foreach obstruction $rule_keepouts {
  odb::dbObstruction_destroy $obstruction
}

set list [open [env_value MECO_RELEASED] w]
foreach name $released {
  puts $list $name
}
close $list
write_def [env_value MECO_ROUTED_DEF]
