# Pin placement, sourced by the floorplan stage

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc bus_bits {port width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$port\[$bit\]"
  }
  return $bits
}

# Tracks of one vertical layer between two x positions, off the power straps
proc free_tracks {layer_name left right} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set spacing [microns [$layer getSpacing]]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer} {
          lappend blocked [list [expr {[microns [$box xMin]] - $spacing}] [expr {[microns [$box xMax]] + $spacing}]]
        }
      }
    }
  }
  set half_width [expr {[microns [$layer getWidth]] / 2.0}]
  set tracks {}
  foreach x [$grid getGridX] {
    set x [microns $x]
    if {$x < $left || $x > $right} {
      continue
    }
    set free 1
    foreach range $blocked {
      if {$x + $half_width > [lindex $range 0] && $x - $half_width < [lindex $range 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $x
    }
  }
  return $tracks
}

# Every step-th entry of a list, centered, count entries
proc spread {values count step} {
  set first [expr {(([llength $values] - 1) - ($count - 1) * $step) / 2}]
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $values [expr {$first + $i * $step}]]
  }
  return $picked
}

# Host bus
#
# Bit i enters on the north edge and leaves on the south edge at the same x,
# over the spine whose gap holds its flop. Half the bits of a spine use the
# lower vertical pin layer (M5) and half the upper one (M7), each at least two
# tracks apart, so the straight wires over the macros leave tracks between
# them. A band too narrow for that is widened by one micron a side until the
# bits fit.
lassign $tech(pin_layers_vertical) lower_layer upper_layer
set spine_bands [spine_bands]
set host_in_bits [concat [bus_bits hbus_in_data 512] [bus_bits hbus_in_side 32]]
set host_out_bits [concat [bus_bits hbus_out_data 512] [bus_bits hbus_out_side 32]]
set spine_count [llength $spine_bands]
set die_top [microns [[$block getDieArea] yMax]]
set die_bottom [microns [[$block getDieArea] yMin]]
set host_pin_report {}

set first_bit 0
set spine 0
foreach band $spine_bands {
  incr spine
  set bits_per_spine [expr {[llength $host_in_bits] * $spine / $spine_count - $first_bit}]
  set left [lindex $band 0]
  set right [lindex $band 1]
  set on_upper [expr {$bits_per_spine / 2}]
  set on_lower [expr {$bits_per_spine - $on_upper}]
  while {1} {
    set lower_tracks [free_tracks $lower_layer $left $right]
    set upper_tracks [free_tracks $upper_layer $left $right]
    set lower_step [expr {[llength $lower_tracks] / $on_lower}]
    set upper_step [expr {[llength $upper_tracks] / $on_upper}]
    if {$lower_step >= 2 && $upper_step >= 2} {
      break
    }
    set left [expr {$left - 1.0}]
    set right [expr {$right + 1.0}]
  }
  set slots {}
  foreach x [spread $lower_tracks $on_lower $lower_step] {
    lappend slots [list $x $lower_layer]
  }
  foreach x [spread $upper_tracks $on_upper $upper_step] {
    lappend slots [list $x $upper_layer]
  }
  set slots [lsort -real -index 0 $slots]
  for {set i 0} {$i < $bits_per_spine} {incr i} {
    lassign [lindex $slots $i] x layer
    set bit [expr {$first_bit + $i}]
    place_pin -pin_name [lindex $host_in_bits $bit] -layer $layer -location [list $x $die_top] -force_to_die_boundary
    place_pin -pin_name [lindex $host_out_bits $bit] -layer $layer -location [list $x $die_bottom] -force_to_die_boundary
  }
  lappend host_pin_report [format "host_pins %d-%d band_um %.3f %.3f spine_um %.3f %.3f %s_every %d of %d %s_every %d of %d" \
    $first_bit [expr {$first_bit + $bits_per_spine - 1}] $left $right [lindex $band 0] [lindex $band 1] \
    [string tolower $lower_layer] $lower_step [llength $lower_tracks] \
    [string tolower $upper_layer] $upper_step [llength $upper_tracks]]
  incr first_bit $bits_per_spine
}

# Scan ports
#
# Core chain i is stitched through the i-th of 16 horizontal strips counted
# from the north, out to the east and back, so both of its ports sit on the
# west edge beside that strip. The two host chains live in the spine gaps at
# mid-height, and their ports sit just beside it. All of them take the lowest
# horizontal pin layer (M4).
set core_chains 16
set strip_height [expr {($core_top - $core_bottom) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set strip_top [expr {$core_top - $chain * $strip_height}]
  place_pin -pin_name "scan_in_core\[$chain\]" -layer $tech(pin_layer_horizontal) \
    -location [list 0 [expr {$strip_top - 0.25 * $strip_height}]] -force_to_die_boundary
  place_pin -pin_name "scan_out_core\[$chain\]" -layer $tech(pin_layer_horizontal) \
    -location [list 0 [expr {$strip_top - 0.75 * $strip_height}]] -force_to_die_boundary
}
set middle [expr {($core_top + $core_bottom) / 2.0}]
foreach {chain offset} {0 1.5 1 -0.5} {
  place_pin -pin_name "scan_in_host\[$chain\]" -layer $tech(pin_layer_horizontal) \
    -location [list 0 [expr {$middle + $offset}]] -force_to_die_boundary
  place_pin -pin_name "scan_out_host\[$chain\]" -layer $tech(pin_layer_horizontal) \
    -location [list 0 [expr {$middle + $offset - 0.5}]] -force_to_die_boundary
}

# Edges of the other ports
#
# Egress pins keep to the stretch of the east edge between the staging macros.
set east_low [expr {[microns [[$staging_south getBBox] yMax]] + $halo_y}]
set east_high [expr {[microns [[$staging_north getBBox] yMin]] - $halo_y}]
set host_low [lindex $spine_bands 0 1]
set host_high [lindex $spine_bands end 0]

set_io_pin_constraint -pin_names [ports_matching {in_* clk_core rst_core_n scan_en}] -region left:*
set_io_pin_constraint -pin_names [ports_matching {out_*}] -region right:$east_low-$east_high
set_io_pin_constraint -pin_names [ports_matching {clk_host rst_host_n}] -region top:$host_low-$host_high
place_pins -hor_layers $tech(pin_layers_horizontal) -ver_layers $tech(pin_layers_vertical)

# Pins of release 1.2
#
# Chip integration keeps the four-lane block's pins of release 1.2, so each
# signal pin takes its layer, shape and status from the table written from
# that release's DEF (flow/pin_table.py), in place of what the rules above
# gave it. The table and the netlist must name the same pins. The six-lane
# derivative keeps the pins that the rules give.
set pins_moved 0
if {$lanes == 4} {
  set pin_table [file join [file dirname [info script]] pins_release_1_2.tsv]
  set table_pins [dict create]
  set in [open $pin_table]
  while {[gets $in line] >= 0} {
    if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 7} {
      error "pins: unread line in $pin_table: $line"
    }
    dict set table_pins [lindex $fields 0] [lrange $fields 1 end]
  }
  close $in
  set tech_db [$block getTech]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $table_pins $name]} {
      error "pins: $name is not in $pin_table"
    }
    lassign [dict get $table_pins $name] layer_name x_min y_min x_max y_max status
    set layer [$tech_db findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "pins: $name is on $layer_name, which the technology lacks"
    }
    set before {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend before [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      odb::dbBPin_destroy $bpin
    }
    if {$before ne [list $layer_name $x_min $y_min $x_max $y_max]} {
      incr pins_moved
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
    $bpin setPlacementStatus $status
    dict unset table_pins $name
  }
  if {[dict size $table_pins] > 0} {
    error "pins: $pin_table names pins that the netlist lacks: [dict keys $table_pins]"
  }
}
