# Floorplan stage
source [file join [file dirname [info script]] layout_setup.tcl]

foreach lef $tech(lef) {
  read_lef $lef
}
read_slow_corner
read_verilog [env_value LAYOUT_NETLIST]
link_design $design
read_sdc [env_value LAYOUT_SDC]

set block [ord::get_db_block]
set db [ord::get_db]

# Cell and macro area
#
# Scan swap comes after the floorplan, so every flop that will get a scan twin
# is counted at the twin's size.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![is_reset_synchronizer $inst]} {
    set growth [expr {[master_area [$db findMaster $twin]] - [master_area $master]}]
    set scan_growth [expr {$scan_growth + $growth}]
    incr flop_count
  }
}
set cell_area [expr {$cell_area + $scan_growth}]

# Outline
#
# The die is 1.2 times as wide as tall, with the margin on every side, and
# the core holds cells and macros at the starting utilization.
#
# Macros stand on 2.16 um steps from the core's corner, the common multiple of
# the row height and the M4 pitch, so they sit on the row grid and keep their
# pins on M4 tracks. The 84 um macro spans 312 rows less 0.03 um, so the core
# is 84.24 um plus whole steps tall, and the macros on the north edge stop
# 0.24 um short of it, less than a row. Of the two heights next to the ideal
# one, the one whose utilization comes nearer 52% is taken.
set utilization 0.52
set aspect 1.2
set margin 2.16
set site_width 0.054
set row_height 0.27
set macro_step 2.16
set tall_macro_rows 84.24

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set linear [expr {2.0 * $margin * ($aspect - 1.0)}]
set ideal_height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
set steps [expr {floor(($ideal_height - $tall_macro_rows) / $macro_step)}]
set best_error ""
foreach step [list $steps [expr {$steps + 1}]] {
  set height [expr {$tall_macro_rows + $step * $macro_step}]
  set width [expr {round(($aspect * ($height + 2 * $margin) - 2 * $margin) / $site_width) * $site_width}]
  set error [expr {abs(($cell_area + $macro_area) / ($width * $height) - $utilization)}]
  if {$best_error eq "" || $error < $best_error} {
    set best_error $error
    set core_height $height
    set core_width $width
  }
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $tech(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $tech(tracks)

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# Macros by lane
#
# Each lane owns one 256x128 (bins) and one 256x64 macro. Lane l is found by
# the index in its instance name, and the two 256x64 macros outside any lane
# are the egress staging banks. A lane's cells share its macros' hierarchy
# prefix, kept here as a glob pattern.
set bins_master fakeram_256x128
set low_master fakeram_256x64
set lane_pattern {*lane*%d*}
set lanes [expr {[info exists ::env(LAYOUT_LANES)] ? $::env(LAYOUT_LANES) : 4}]
if {$lanes % 2 != 0 || $lanes < 4} {
  error "floorplan: the spines take lanes in pairs, and $lanes lanes is not drawn"
}
set spines [expr {$lanes / 2}]

proc only_one {list what} {
  if {[llength $list] != 1} {
    error "floorplan: expected one $what, found [llength $list]"
  }
  return [lindex $list 0]
}

for {set lane 0} {$lane < $lanes} {incr lane} {
  set pattern [format $lane_pattern $lane]
  set bins($lane) [only_one [find_macros $bins_master $pattern] "$bins_master in lane $lane"]
  set low($lane) [only_one [find_macros $low_master $pattern] "$low_master in lane $lane"]
  set lane_prefix($lane) [string map {[ \\[ ] \\] * \\* ? \\?} [join [lrange [split [plain_name $bins($lane)] .] 0 end-2] .]]
}
set staging {}
foreach inst [find_macros $low_master *] {
  if {![string match *lane* [plain_name $inst]]} {
    lappend staging $inst
  }
}
if {[llength $staging] != 2} {
  error "floorplan: expected two staging macros, found [llength $staging]"
}
set staging [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $staging]
lassign $staging staging_north staging_south

# Region widths from the logic each region holds
#
# West of spine 1: ingress, tracker and lane 0. Between spines k and k + 1:
# lanes 2k - 1 and 2k. East of the last spine: the last lane, finalizer and
# egress, beside the staging macros. Registers and macros carry their
# hierarchy in their names, but synthesis numbers the gates, so a gate joins
# the region of a cell that it drives, pass after pass back from the
# registers. Glue and the host pipe are left out of the split.
set regions [list west]
set region_patterns [list west [list u_ingress.* u_tracker.* $lane_prefix(0).*]]
for {set spine 1} {$spine < $spines} {incr spine} {
  set region [expr {$spines == 2 ? "middle" : "middle$spine"}]
  lappend regions $region
  lappend region_patterns $region [list $lane_prefix([expr {2 * $spine - 1}]).* $lane_prefix([expr {2 * $spine}]).*]
}
lappend regions east
lappend region_patterns east [list $lane_prefix([expr {$lanes - 1}]).* u_finalizer.* u_egress.*]

proc region_of_name {name} {
  foreach {region patterns} $::region_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $region
      }
    }
  }
  return ""
}

set region_of [dict create]
set unassigned {}
foreach inst [$block getInsts] {
  set region [region_of_name [plain_name $inst]]
  if {$region ne ""} {
    dict set region_of $inst $region
  } elseif {![string match *.* [plain_name $inst]]} {
    lappend unassigned $inst
  }
}
for {set pass 0} {$pass < 200 && [llength $unassigned] > 0} {incr pass} {
  set left {}
  foreach inst $unassigned {
    set found ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[dict exists $region_of [$load getInst]]} {
          set found [dict get $region_of [$load getInst]]
          break
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found ne ""} {
      dict set region_of $inst $found
    } else {
      lappend left $inst
    }
  }
  if {[llength $left] == [llength $unassigned]} {
    break
  }
  set unassigned $left
}

foreach region $regions {
  set logic($region) 0.0
}
dict for {inst region} $region_of {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set logic($region) [expr {$logic($region) + [master_area $master]}]
  }
}
set all_logic 0.0
foreach region $regions {
  if {$logic($region) <= 0.0} {
    error "floorplan: no cells found for the $region region"
  }
  set all_logic [expr {$all_logic + $logic($region)}]
}

set macro_width [microns [[$bins(0) getMaster] getWidth]]
# The two columns of a spine stand apart by at least the M4 spacing, since each
# macro's M4 obstruction otherwise lies too close to the other's M4 supply pins.
set m4_spacing 0.072
set column_pitch [expr {ceil(($macro_width + $m4_spacing) / $site_width - 1e-9) * $site_width}]
set spine_width [expr {$column_pitch + $macro_width}]
set staging_width [microns [[$staging_north getMaster] getWidth]]
set staging_height [microns [[$staging_north getMaster] getHeight]]
set staging_footprint [expr {2 * $staging_width * $staging_height}]

set free_width [expr {$core_width - $spines * $spine_width}]
set region_density [expr {$all_logic / ($free_width * $core_height - $staging_footprint)}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set spine_x(1) [expr {$core_left + [snap [expr {$logic(west) / $region_density / $core_height}] $site_width]}]
for {set spine 2} {$spine <= $spines} {incr spine} {
  set width [expr {$logic([lindex $regions [expr {$spine - 1}]]) / $region_density / $core_height}]
  set spine_x($spine) [expr {$core_left + [snap [expr {$spine_x([expr {$spine - 1}]) - $core_left + $spine_width + $width}] $site_width]}]
}

# Spines of release 1.2
#
# The host bus pins and the M9 straps follow the spines, and chip integration
# keeps those of release 1.2, so the four-lane block's spines stay where
# release 1.2's netlist put them. A later netlist's areas move the computed
# spines a little. A move of more than 2 um would mean that the regions no
# longer fit, and stops here. The six-lane derivative keeps its computed spines.
for {set spine 1} {$spine <= $spines} {incr spine} {
  set computed_x($spine) $spine_x($spine)
}
foreach {spine frozen} [expr {$lanes == 4 ? {1 34.020 2 89.964} : {}}] {
  if {abs($computed_x($spine) - $frozen) > 2.0} {
    error [format "floorplan: spine %d computed at %.3f um, over 2 um from release 1.2's %.3f um" \
      $spine $computed_x($spine) $frozen]
  }
  set spine_x($spine) $frozen
}

# Macro placement
#
# In each spine the west column faces west (R0) and the east column is its
# mirror (MY), so both lanes reach their own pins. Macros are never flipped in
# y, because MX would move the pins off the M4 tracks.
set bins_y [expr {$core_top - $tall_macro_rows}]
set low_y $core_bottom

for {set lane 0} {$lane < $lanes} {incr lane} {
  set spine [expr {$lane / 2 + 1}]
  set column [expr {$lane % 2}]
  set orientation [expr {$column ? "MY" : "R0"}]
  set x [expr {$spine_x($spine) + $column * $column_pitch}]
  place_macro -macro_name [$bins($lane) getName] -location [list $x $bins_y] -orientation $orientation -exact
  place_macro -macro_name [$low($lane) getName] -location [list $x $low_y] -orientation $orientation -exact
}

set staging_x [expr {$core_left + floor(($core_right - $staging_width - $core_left) / $site_width + 1e-9) * $site_width}]
set staging_y [expr {$core_bottom + floor(($core_top - $staging_height - $core_bottom) / $macro_step + 1e-9) * $macro_step}]
place_macro -macro_name [$staging_north getName] -location [list $staging_x $staging_y] -orientation R0 -exact
place_macro -macro_name [$staging_south getName] -location [list $staging_x $core_bottom] -orientation R0 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows and taps
#
# The 2.16 um halo on the macros' sides keeps their M4 pins reachable. The
# tool gives no taps to a row piece under 14 um beside a macro, and this
# floorplan leaves none that short.
set halo_x 2.16
set halo_y 1.08
set tap [lindex $tech(tap_cell) 0]
tapcell -tapcell_master $tap -endcap_master $tap \
  -distance 25 -halo_width_x $halo_x -halo_width_y $halo_y

# Pin corners of the six-lane derivative
#
# Each 256x128's 267 pins run the whole height of its pin face, and the lane
# logic lies below the macro, so the pin wires turn at the face's south
# corner. At six lanes the logic packs up to that corner, and global routing
# overflowed there by one track (lanes 1 and 5). A placement blockage beside
# each corner keeps the placer's cells back from it. It is soft, so the rows
# and taps under it stay and legalization may still use it.
set corner_width 5.4
set corner_height 10.8
if {$lanes != 4} {
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set box [$bins($lane) getBBox]
    if {$lane % 2} {
      set left [microns [$box xMax]]
      set right [expr {$left + $corner_width}]
    } else {
      set right [microns [$box xMin]]
      set left [expr {$right - $corner_width}]
    }
    set bottom [expr {[microns [$box yMin]] - $corner_height}]
    set top [expr {[microns [$box yMin]] + $corner_height}]
    set blockage [odb::dbBlockage_create $block [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]]
    $blockage setSoft
  }
}

# Power grid and pins
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] pins.tcl]

# Figures
set spine_gap [expr {$bins_y - ($low_y + [microns [[$low(0) getMaster] getHeight]])}]
set figures [open [env_value LAYOUT_OUT]/floorplan.txt w]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "scan_growth_um2 %.1f" $scan_growth]
puts $figures "scan_flops $flop_count"
puts $figures [format "macro_area_um2 %.1f" $macro_area]
puts $figures [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $figures [format "die_um %.3f %.3f" $die_width $die_height]
puts $figures [format "core_um %.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
puts $figures [format "aspect %.3f" [expr {$die_width / $die_height}]]
set area_figures {}
set spine_figures {}
set computed_figures {}
foreach region $regions {
  lappend area_figures [format %.1f $logic($region)]
}
for {set spine 1} {$spine <= $spines} {incr spine} {
  lappend spine_figures [format %.3f $spine_x($spine)]
  lappend computed_figures [format %.3f $computed_x($spine)]
}
puts $figures "region_logic_um2 $area_figures"
puts $figures "region_unassigned_cells [llength $unassigned]"
puts $figures [format "region_density %.3f" $region_density]
puts $figures "spine_x_um $spine_figures"
puts $figures "spine_x_computed_um $computed_figures"
puts $figures "pins_moved_to_table $pins_moved"
puts $figures [format "spine_gap_um %.3f" $spine_gap]
foreach line $host_pin_report {
  puts $figures $line
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $figures [format "macro %s %s %s %.3f %.3f %.3f %.3f" [plain_name $inst] [[$inst getMaster] getName] \
      [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
close $figures

save_stage [env_value LAYOUT_OUT]
