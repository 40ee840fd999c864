# Global routing's layer adjustments: the share of each layer's tracks held back
# for the detailed router. The flow's global routing (flow/route.tcl) and the
# layer RC check's estimate (flow/rc_correlation.tcl) both take them from here.
#
# A quarter of each layer's tracks is held back, as in the platform's own
# set-up. At six lanes the pin wires of each 256x128 drop along its pin face to
# the lane logic below, and the gcells at the face's south corner overflowed by
# one track on the vertical layers in two layouts of five, with the die at 25%
# of its capacity. The derivative holds back a fifth of the vertical tracks.

# The adjustments at a lane count, as a list of layer range and share
proc route_layer_adjustments {lanes} {
  if {$lanes ni {4 6}} {
    error "route adjustment: no layer adjustments for $lanes lanes"
  }
  set adjustments {{M2-M7 0.25}}
  if {$lanes != 4} {
    foreach layer {M3 M5 M7} {
      lappend adjustments [list $layer 0.20]
    }
  }
  return $adjustments
}

# Set them for global routing, and return them
proc set_route_layer_adjustments {lanes} {
  set adjustments [route_layer_adjustments $lanes]
  foreach adjustment $adjustments {
    lassign $adjustment layers share
    set_global_routing_layer_adjustment $layers $share
  }
  return $adjustments
}
