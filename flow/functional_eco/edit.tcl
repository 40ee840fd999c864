# Functional ECO on a routed database: the patch, placement, repair and incremental routing
source [file join [file dirname [info script]] .. backend_setup.tcl]

open_corners [env_value LAYOUT_IN]
set ::clock_tree_built 1
set block [ord::get_db_block]
set out [env_value LAYOUT_OUT]
file mkdir $out
set report [open $out/edit.txt w]

proc note {line} {
  puts $::report $line
  puts "eco: $line"
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the start database"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# Start state
read_constraints
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# Fill out
#
# The rows are full of fill, which the patch's cells need room in. Fill is
# laid again by the finishing step, as the release's was.
set fill_masters {}
foreach name [concat $tech(decap_cells) $tech(filler_cells)] {
  foreach flavour {L R SL} {
    lappend fill_masters [regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_$flavour]
  }
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
note "fill_removed $fill_removed"

global_route -start_incremental

# Patch
#
# New cells and nets first, then each changed point is moved from its old net
# to the new logic. The patch is checked against the database as it goes: a
# point that is not on the net the patch expects stops the run.
set new_cells {}
set new_nets {}
set touched_nets [dict create]

proc patch_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "eco: instance $name exists already"
  }
  lappend ::new_cells [odb::dbInst_create $::block $master $name]
}

proc patch_net {kind name} {
  if {$kind eq "start"} {
    set net [find_net $name]
  } else {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $name]
      lappend ::new_nets $net
    }
  }
  dict set ::touched_nets [$net getName] $net
  return $net
}

proc patch_connect {cell pin kind net_name} {
  set iterm [find_iterm [find_inst $cell] $pin]
  $iterm connect [patch_net $kind $net_name]
}

set attached 0
set old_nets {}
proc patch_attach {sink pin old_name kind net_name} {
  set old [find_net $old_name]
  set net [patch_net $kind $net_name]
  if {$sink eq "port"} {
    set bterm [$::block findBTerm $pin]
    if {$bterm eq "NULL" || [$bterm getNet] ne $old} {
      error "eco: port $pin is not on net $old_name"
    }
    $bterm connect $net
  } else {
    # A port buffer is dont_touch, and stays so once it has its new input.
    set inst [find_inst $sink]
    set iterm [find_iterm $inst $pin]
    if {[$iterm getNet] ne $old} {
      error "eco: $sink/$pin is not on net $old_name"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
  }
  dict set ::touched_nets $old_name $old
  lappend ::old_nets $old
  incr ::attached
}

source [env_value ECO_PATCH]
note "cells_added [llength $new_cells]"
note "nets_added [llength $new_nets]"
note "points_attached $attached"

# Sweep
#
# Only logic that the change leaves without a load goes: the old drivers of
# the points, and behind them whatever fed only those. Registers, macros,
# clock cells and ports stay.
proc drives_nothing {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set swept {}
set swept_nets [dict create]
set queue $old_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $::swept_nets [$net getName]] || ![drives_nothing $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]
      || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend swept [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  dict set ::swept_nets [$net getName] 1
  dict unset ::touched_nets [$net getName]
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set ::touched_nets [$input getName] $input
    lappend queue $input
  }
}
note "cells_swept [llength $swept]"
set list [open $out/swept.txt w]
foreach item $swept {
  puts $list $item
}
close $list
save_stage $out/apply

# Placement
#
# Each new cell starts at the mean of the placed pins it connects to, and
# cells that connect only to new cells follow in later passes. Legalization
# then moves new cells only: every start cell is LOCKED.
proc pin_mean {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set waiting $new_cells
for {set pass 0} {$pass < 20 && [llength $waiting] > 0} {incr pass} {
  set later {}
  set places {}
  foreach inst $waiting {
    set place [pin_mean $inst]
    if {$place eq ""} {
      lappend later $inst
    } else {
      lappend places $inst $place
    }
  }
  foreach {inst place} $places {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  set waiting $later
}
if {[llength $waiting] > 0} {
  error "eco: [llength $waiting] new cells connect to nothing placed"
}

proc lock_start_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

set locked [lock_start_cells]
detailed_placement
save_stage $out/place

# Repair of the patch's nets
#
# Limits are repaired on the nets that the patch touched. Everything else is
# held with dont_touch, start cells included, so the repair can only buffer
# the patch's nets and no start cell is resized or moved.
estimate_parasitics -placement
set held_nets 0
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach inst $locked {
  $inst setDoNotTouch 1
}
note "repair_held_nets [llength $held_nets]"
repair_design
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $locked {
  $inst setDoNotTouch 0
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set repair_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && $inst ni $new_cells} {
    incr repair_cells
  }
}
note "repair_cells_added $repair_cells"
save_stage $out/repair

# Incremental routing
#
# Nets whose pins were added, removed or moved lose their wires and are routed
# again. The rest keep theirs, though the router may push a neighbour aside.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set changed [dict exists $touched_nets [$net getName]]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $start_cells [$inst getName]]
          || [dict get $start_cells [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
note "nets_rerouted $rerouted"
global_route -end_incremental
route_in_detail $out/route_drc.rpt
check_placement -verbose
lassign [check_routing $out/drc.rpt] markers macro_markers
note "drc_markers $markers"
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
save_stage $out
close $report
