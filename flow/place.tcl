# Global placement stage
source [file join [file dirname [info script]] layout_setup.tcl]
source [env_value LAYOUT_HOOKS]

open_stage [env_value LAYOUT_IN]
set block [ord::get_db_block]

# Clock nets keep to M4 and up, where the wires are wider and faster.
set_routing_layers -signal $tech(min_signal_layer)-$tech(max_signal_layer) -clock M4-$tech(max_signal_layer)

# Host-pipe fences
#
# Each host-pipe cell that touches a host bus port, directly or through one
# gate on a net of a few pins, belongs to the spine under that port. Its
# fence is a box across the spine gap at mid-height, sized so that the group
# fills 40% of it, below the placer's target once the taps are in. The rest
# of the gap stays open for buffers. The pipe's clock gate serves both spines
# and stays free.
set fence_density 0.4

proc host_ports_near {inst} {
  set ports {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 4} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend ports $bterm
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      foreach far [[$other getInst] getITerms] {
        set far_net [$far getNet]
        if {$far_net ne "NULL" && ![$far_net isSpecial] && [$far_net getName] ne [$net getName]} {
          foreach bterm [$far_net getBTerms] {
            lappend ports $bterm
          }
        }
      }
    }
  }
  set host {}
  foreach bterm $ports {
    if {[string match hbus_* [$bterm getName]]} {
      lappend host $bterm
    }
  }
  return $host
}

set spine_bands [spine_bands]
set core_bottom [microns [[$block getCoreArea] yMin]]
for {set spine 0} {$spine < [llength $spine_bands]} {incr spine} {
  set members($spine) {}
}
foreach inst [$block getInsts] {
  if {![string match u_host_pipe.* [plain_name $inst]] || [is_reset_synchronizer $inst]} {
    continue
  }
  set spines {}
  foreach bterm [host_ports_near $inst] {
    lassign [$bterm getFirstPinLocation] placed x y
    set x [microns $x]
    for {set spine 0} {$spine < [llength $spine_bands]} {incr spine} {
      if {$x >= [lindex $spine_bands $spine 0] - 2.0 && $x <= [lindex $spine_bands $spine 1] + 2.0} {
        lappend spines $spine
      }
    }
  }
  set spines [lsort -unique $spines]
  if {[llength $spines] == 1} {
    lappend members([lindex $spines 0]) $inst
  }
}

for {set spine 0} {$spine < [llength $spine_bands]} {incr spine} {
  lassign [lindex $spine_bands $spine] left right gap_bottom gap_top
  set area 0.0
  foreach inst $members($spine) {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  if {$area == 0.0} {
    error "place: no host-pipe cells found for spine $spine"
  }
  set height [expr {ceil($area / $fence_density / ($right - $left) / 0.27) * 0.27}]
  set center [expr {($gap_bottom + $gap_top) / 2.0}]
  set bottom [expr {$core_bottom + round(($center - $height / 2.0 - $core_bottom) / 0.27) * 0.27}]
  set region [odb::dbRegion_create $block host_spine_$spine]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu [expr {$bottom + $height}]]
  set group [odb::dbGroup_create $region host_spine_$spine]
  foreach inst $members($spine) {
    $group addInst $inst
  }
  puts [format "place: host fence %d holds %d cells (%.1f um2) in %.2f x %.2f um at y %.2f" \
    $spine [llength $members($spine)] $area [expr {$right - $left}] $height $bottom]
}

# First placement, for the scan order
#
# Wire length alone is enough to put each flop near its logic. The target
# density sits a little above the 0.37 of the free rows that the cells fill.
# At 0.6 the cells gathered in a band at mid-height and left the macros' pin
# faces bare, for 7 ps more setup slack on clk_core.
set place_density 0.45
global_placement -density $place_density
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# Timed placement
#
# On the derivative the channels between the spines run full where they meet
# the macros' south edges, and with the refitted wire model the middle channel
# reached 103% at global routing (overflow 2 on M3 at x 122 um, y 116 um), so
# its timed placement also spreads the cells by the router's estimate.
set routability [expr {[env_value LAYOUT_LANES] == 6 ? {-routability_driven} : {}}]
global_placement -timing_driven {*}$routability -density $place_density
source [file join [file dirname [info script]] spare_top_up.tcl]

# The functional constraints hold scan_en at 0, and repairs leave the nets of
# such ports alone unless told, so this repair also gives it its buffer tree.
estimate_parasitics -placement
repair_design_with_case_ports

report_design_area
report_worst_slack -max
save_stage [env_value LAYOUT_OUT]
