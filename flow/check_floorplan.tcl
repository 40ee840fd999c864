# Floorplan and scan check of a layout DEF

set failures 0
set results {}

proc pass {name detail} {
  lappend ::results "PASS $name: $detail"
}

proc fail {name detail} {
  lappend ::results "FAIL $name: $detail"
  incr ::failures
}

proc judge {name ok detail} {
  if {$ok} {
    pass $name $detail
  } else {
    fail $name $detail
  }
}

proc finish {} {
  foreach line $::results {
    puts $line
  }
  if {$::failures > 0} {
    puts "check_floorplan: $::failures checks failed"
    exit 1
  }
  puts "check_floorplan: all [llength $::results] checks passed"
  exit 0
}

# Any error on the way is a failed check, never a pass.
proc run_checks {} {
  foreach name {CHECK_TECH CHECK_STAGE CHECK_DEF CHECK_LIMITS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set stage $::env(CHECK_STAGE)
  if {$stage ni {floorplan placed}} {
    error "CHECK_STAGE must be floorplan or placed, not '$stage'"
  }
  set inputs [list $::env(CHECK_TECH) $::env(CHECK_DEF) $::env(CHECK_LIMITS)]
  if {$stage eq "placed"} {
    foreach name {CHECK_CHAINS CHECK_SETTINGS} {
      if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
      }
      lappend inputs $::env($name)
    }
  }
  foreach file $inputs {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  uplevel #0 [list source $::env(CHECK_TECH)]
  foreach lef $::tech(lef) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne "cyanite_rre"} {
    error "$::env(CHECK_DEF) holds no block cyanite_rre"
  }

  check_outline $block
  check_macros $block
  check_halos $block
  check_pins $block
  check_supplies $block
  check_layers $block $stage
  if {$stage eq "floorplan"} {
    check_start_utilization $block
  } else {
    check_placed_utilization $block
    check_host_pipe $block
    check_scan $block $::env(CHECK_CHAINS)
  }
}

# Geometry helpers

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc name_of {object} {
  return [string map {\\ ""} [$object getName]]
}

proc near {a b {tolerance 0.0005}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc on_grid {value origin step} {
  set steps [expr {($value - $origin) / $step}]
  return [expr {abs($steps - round($steps)) < 1e-3}]
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
    || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
    || [string match DECAP* [$master getName]]}]
}

proc core_box {block} {
  set core [$block getCoreArea]
  return [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc macros_of {block master_name pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [name_of $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

# Outline: 1.2 to 1 with north and south the long edges

proc check_outline {block} {
  set die [$block getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {$width / $height}]
  judge outline [expr {abs($aspect - 1.2) <= 0.002}] \
    [format "die %.3f x %.3f um, width over height %.3f (target 1.2)" $width $height $aspect]
}

# Macros: spines, orientation, grid and tracks

proc check_macros {block} {
  lassign [core_box $block] core_left core_bottom core_right core_top
  set site_width 0.054
  set row_height 0.27
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set lanes [expr {[info exists ::env(CHECK_LANES)] ? $::env(CHECK_LANES) : 4}]
  set macro_target [expr {2 * $lanes + 2}]
  judge macro_count [expr {[llength $macros] == $macro_target}] "[llength $macros] macros (target $macro_target)"

  # each lane: 256x128 on the north edge over 256x64 on the south edge, one
  # column; the 256x128 stops less than a row short of the north edge. The
  # gap at mid-height is the core height less the 126 um of macro, about
  # 45 um at four lanes and 72 um at six.
  set gap_target [dict get {4 45.0 6 72.0} $lanes]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set high [macros_of $block fakeram_256x128 "*lane*$lane*"]
    set low [macros_of $block fakeram_256x64 "*lane*$lane*"]
    if {[llength $high] != 1 || [llength $low] != 1} {
      fail lane_$lane "found [llength $high] 256x128 and [llength $low] 256x64 macros"
      continue
    }
    set high [lindex $high 0]
    set low [lindex $low 0]
    lassign [box_of $high] high_left high_bottom high_right high_top
    lassign [box_of $low] low_left low_bottom low_right low_top
    set orient [expr {$lane % 2 ? "MY" : "R0"}]
    judge lane_${lane}_orientation [expr {[$high getOrient] eq $orient && [$low getOrient] eq $orient}] \
      "256x128 [$high getOrient], 256x64 [$low getOrient] (target $orient)"
    judge lane_${lane}_column [near $high_left $low_left] \
      [format "256x128 at x %.3f, 256x64 at x %.3f" $high_left $low_left]
    judge lane_${lane}_edges [expr {$core_top - $high_top >= 0 && $core_top - $high_top < $row_height && [near $low_bottom $core_bottom]}] \
      [format "256x128 top %.3f (core %.3f), 256x64 bottom %.3f (core %.3f)" $high_top $core_top $low_bottom $core_bottom]
    set gap [expr {$high_bottom - $low_top}]
    judge lane_${lane}_gap [expr {abs($gap - $gap_target) <= 10.0}] \
      [format "gap %.2f um at mid-height (target about %.0f)" $gap $gap_target]
    set column($lane) [list $high_left $high_right]
  }
  if {[array size column] == $lanes} {
    # back to back, at least the M4 spacing apart and less than a site more
    set m4_spacing 0.072
    set most [expr {$m4_spacing + $site_width}]
    set ok 1
    set apart {}
    for {set lane 0} {$lane < $lanes} {incr lane 2} {
      set abut [expr {[lindex $column([expr {$lane + 1}]) 0] - [lindex $column($lane) 1]}]
      if {$abut < $m4_spacing || $abut >= $most} {
        set ok 0
      }
      lappend apart [format "lanes %d and %d %.3f um" $lane [expr {$lane + 1}] $abut]
    }
    judge spines $ok "columns apart: [join $apart {, }]"
    set widths [list [expr {[lindex $column(0) 0] - $core_left}]]
    for {set lane 2} {$lane < $lanes} {incr lane 2} {
      lappend widths [expr {[lindex $column($lane) 0] - [lindex $column([expr {$lane - 1}]) 1]}]
    }
    set east [expr {$core_right - [lindex $column([expr {$lanes - 1}]) 1]}]
    set ok [expr {$east > 30.0}]
    foreach width $widths {
      if {$width <= 10.0} {
        set ok 0
      }
    }
    judge regions $ok [format "west %.2f um, between the spines %s um, east %.2f um" [lindex $widths 0] \
      [join [lmap width [lrange $widths 1 end] {format %.2f $width}] " and "] $east]
  }

  # staging: east edge, one on the north and one on the south edge, facing
  # west; on the 2.16 um grid the north one may stop up to a step short
  set staging {}
  foreach inst [macros_of $block fakeram_256x64 *] {
    if {![string match *lane* [name_of $inst]]} {
      lappend staging $inst
    }
  }
  if {[llength $staging] != 2} {
    fail staging "found [llength $staging] staging macros (target 2)"
  } else {
    set tops 0
    set bottoms 0
    set ok 1
    set detail {}
    foreach inst $staging {
      lassign [box_of $inst] left bottom right top
      if {[$inst getOrient] ne "R0" || $core_right - $right > $site_width || $right > $core_right} {
        set ok 0
      }
      if {$core_top - $top >= 0 && $core_top - $top < 2.16} {
        incr tops
      }
      if {[near $bottom $core_bottom]} {
        incr bottoms
      }
      lappend detail [format "%s %s at %.3f %.3f" [name_of $inst] [$inst getOrient] $left $bottom]
    }
    judge staging [expr {$ok && $tops == 1 && $bottoms == 1}] [join $detail ", "]
  }

  # grid, tracks, status and overlaps
  set tech [[ord::get_db] getTech]
  set m4 [$tech findLayer M4]
  set grid [$block findTrackGrid $m4]
  set track_ys {}
  if {$grid ne "NULL"} {
    foreach y [$grid getGridY] {
      dict set track_ys $y 1
    }
  }
  set off_grid {}
  set off_track {}
  set loose {}
  foreach inst $macros {
    lassign [box_of $inst] left bottom right top
    if {![on_grid $left $core_left $site_width] || ![on_grid $bottom $core_bottom $row_height]} {
      lappend off_grid [name_of $inst]
    }
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
      lappend loose "[name_of $inst] [$inst getPlacementStatus]"
    }
    set flipped [expr {[$inst getOrient] in {MX R180}}]
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend off_track "[name_of $inst] turned [$inst getOrient]"
      continue
    }
    set origin_y [[$inst getBBox] yMin]
    set height [[$inst getMaster] getHeight]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach pin [$mterm getMPins] {
        foreach geometry [$pin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "M4"} {
            continue
          }
          set center [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
          if {$flipped} {
            set center [expr {$height - $center}]
          }
          if {![dict exists $track_ys [expr {$origin_y + $center}]]} {
            lappend off_track "[name_of $inst]/[$mterm getName]"
          }
        }
      }
    }
  }
  judge macro_grid [expr {[llength $off_grid] == 0}] "off the site and row grid: [llength $off_grid] [lrange $off_grid 0 3]"
  judge macro_tracks [expr {$grid ne "NULL" && [llength $off_track] == 0}] \
    "M4 pins off the M4 tracks: [llength $off_track] [lrange $off_track 0 3]"
  judge macro_status [expr {[llength $loose] == 0}] "not fixed: [llength $loose] [lrange $loose 0 3]"
  set overlaps 0
  foreach a $macros {
    foreach b $macros {
      lassign [box_of $a] al ab ar at
      lassign [box_of $b] bl bb br bt
      if {$a ne $b && $al < $br && $bl < $ar && $ab < $bt && $bb < $at} {
        incr overlaps
      }
    }
  }
  judge macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"
}

# Keep-outs: cells and rows stay out of the macros' halos, and every row has a tap

proc check_halos {block} {
  set halo_x 2.16
  set halo_y 1.08
  set zones {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [box_of $inst] left bottom right top
      lappend zones [list [expr {$left - $halo_x + 0.001}] [expr {$bottom - $halo_y + 0.001}] \
        [expr {$right + $halo_x - 0.001}] [expr {$top + $halo_y - 0.001}]]
    }
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [box_of $inst] left bottom right top
    foreach zone $zones {
      lassign $zone zl zb zr zt
      if {$left < $zr && $zl < $right && $bottom < $zt && $zb < $top} {
        lappend intruders [name_of $inst]
        break
      }
    }
  }
  judge halo_cells [expr {[llength $intruders] == 0}] \
    "cells in a macro halo (2.16 um east and west, 1.08 um north and south): [llength $intruders] [lrange $intruders 0 3]"

  set row_intruders 0
  set rows_by_y [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] left bottom right top
    foreach zone $zones {
      lassign $zone zl zb zr zt
      if {$left < $zr && $zl < $right && $bottom < $zt && $zb < $top} {
        incr row_intruders
        break
      }
    }
    dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getName]]
  }
  judge halo_rows [expr {$row_intruders == 0}] "rows in a macro halo: $row_intruders"

  set tapped [dict create]
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $rows_by_y [$box yMin]]} {
      continue
    }
    foreach row [dict get $rows_by_y [$box yMin]] {
      lassign $row row_left row_right name
      if {[$box xMin] >= $row_left && [$box xMax] <= $row_right} {
        dict set tapped $name 1
      }
    }
  }
  set untapped {}
  foreach row [$block getRows] {
    if {![dict exists $tapped [$row getName]]} {
      lappend untapped [$row getName]
    }
  }
  judge row_taps [expr {[llength [$block getRows]] > 0 && [llength $untapped] == 0}] \
    "[llength [$block getRows]] rows, without a tap: [llength $untapped] [lrange $untapped 0 3]"
}

# Pins: each port on its planned edge, the host bus over the spines

proc pin_box {bterm} {
  set found {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend found [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]]
    }
  }
  return $found
}

proc planned_edge {name} {
  foreach {edge patterns} {
    west {in_* clk_core rst_core_n scan_*}
    east {out_*}
    north {hbus_in_* clk_host rst_host_n}
    south {hbus_out_*}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $edge
      }
    }
  }
  return ""
}

proc check_pins {block} {
  set die [$block getDieArea]
  set die_left [um [$die xMin]]
  set die_bottom [um [$die yMin]]
  set die_right [um [$die xMax]]
  set die_top [um [$die yMax]]
  set misplaced {}
  set counted [dict create west 0 east 0 north 0 south 0]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set edge [planned_edge $name]
    set boxes [pin_box $bterm]
    if {$edge eq "" || [llength $boxes] == 0} {
      lappend misplaced "$name (no plan or no pin)"
      continue
    }
    lassign [lindex $boxes 0] left bottom right top
    switch $edge {
      west {set ok [near $left $die_left]}
      east {set ok [near $right $die_right]}
      north {set ok [near $top $die_top]}
      south {set ok [near $bottom $die_bottom]}
    }
    if {!$ok} {
      lappend misplaced "$name (not on the $edge edge)"
    }
    dict incr counted $edge
    set pin_at($name) [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}] [lindex $boxes 0 4]]
  }
  judge pin_sides [expr {[llength $misplaced] == 0}] \
    "west [dict get $counted west], east [dict get $counted east], north [dict get $counted north], south [dict get $counted south]; off plan: [llength $misplaced] [lrange $misplaced 0 3]"

  # host bus over the spines, each bit straight from north to south
  set spines {}
  foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
      [macros_of $block fakeram_256x128 *]] {
    lassign [box_of $inst] left bottom right top
    if {[llength $spines] > 0 && $left - [lindex $spines end 1] < 1.0} {
      lset spines end 1 $right
    } else {
      lappend spines [list $left $right]
    }
  }
  set outside {}
  set crooked {}
  set host_bits 0
  foreach {in_port out_port width} {hbus_in_data hbus_out_data 512 hbus_in_side hbus_out_side 32} {
    for {set bit 0} {$bit < $width} {incr bit} {
      set in_name "$in_port\[$bit\]"
      set out_name "$out_port\[$bit\]"
      if {![info exists pin_at($in_name)] || ![info exists pin_at($out_name)]} {
        lappend outside "$in_name or $out_name missing"
        continue
      }
      incr host_bits
      set x [lindex $pin_at($in_name) 0]
      set over 0
      foreach spine $spines {
        if {$x >= [lindex $spine 0] - 2.0 && $x <= [lindex $spine 1] + 2.0} {
          set over 1
        }
      }
      if {!$over} {
        lappend outside $in_name
      }
      if {![near $x [lindex $pin_at($out_name) 0]] || [lindex $pin_at($in_name) 2] ne [lindex $pin_at($out_name) 2]} {
        lappend crooked $in_name
      }
    }
  }
  judge host_pins_over_spines [expr {$host_bits == 544 && [llength $outside] == 0}] \
    "$host_bits bits, outside the spine bands: [llength $outside] [lrange $outside 0 3]"
  judge host_pins_aligned [expr {$host_bits == 544 && [llength $crooked] == 0}] \
    "bits whose north and south pins differ in x or layer: [llength $crooked] [lrange $crooked 0 3]"

  # egress pins between the staging macros
  set staging_tops {}
  set staging_bottoms {}
  foreach inst [macros_of $block fakeram_256x64 *] {
    if {![string match *lane* [name_of $inst]]} {
      lappend staging_tops [lindex [box_of $inst] 3]
      lappend staging_bottoms [lindex [box_of $inst] 1]
    }
  }
  if {[llength $staging_tops] == 2} {
    set low [tcl::mathfunc::min {*}$staging_tops]
    set high [tcl::mathfunc::max {*}$staging_bottoms]
    set stray {}
    foreach name [array names pin_at out_*] {
      set y [lindex $pin_at($name) 1]
      if {$y < $low || $y > $high} {
        lappend stray $name
      }
    }
    judge egress_pins [expr {[llength $stray] == 0}] \
      [format "out_* pins between y %.2f and %.2f: stray %d %s" $low $high [llength $stray] [lrange $stray 0 3]]
  } else {
    fail egress_pins "staging macros not found"
  }
}

# Supplies: every supply pin on VDD or VSS

proc check_supplies {block} {
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        lappend loose "[name_of $inst]/[[$iterm getMTerm] getName]"
      }
    }
  }
  judge supply_pins [expr {[llength $loose] == 0}] "supply pins off VDD and VSS: [llength $loose] [lrange $loose 0 3]"
}

# Layers: signals up to the specification's top layer, M8 and M9 for power alone

proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    error "layer $name is not a metal layer"
  }
  return $number
}

proc read_top_layer {limits} {
  set file [open $limits]
  set text [read $file]
  close $file
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> name]} {
      set section $name
    } elseif {$section eq "routing" && [regexp {^\s*top_layer\s*=\s*"([^"]+)"} $line -> layer]} {
      return $layer
    }
  }
  error "$limits has no top_layer under \[routing\]"
}

proc check_layers {block stage} {
  set top [layer_number [read_top_layer $::env(CHECK_LIMITS)]]

  if {$stage eq "placed"} {
    set file [open $::env(CHECK_SETTINGS)]
    set settings [read $file]
    close $file
    if {![regexp -line {^signal_layers (M[0-9]+) (M[0-9]+)$} $settings -> low high]} {
      error "$::env(CHECK_SETTINGS) has no signal_layers line"
    }
    judge signal_layers [expr {[layer_number $low] >= 1 && [layer_number $high] <= $top}] \
      "routing set to $low-$high, top signal layer M$top"
  }

  set special_signals {}
  set mesh(M8) 0
  set mesh(M9) 0
  foreach net [$block getNets] {
    set signal [expr {[$net getSigType] ni {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$signal} {
          lappend special_signals [$net getName]
        } elseif {[info exists mesh($layer)]} {
          incr mesh($layer)
        }
      }
    }
  }
  judge power_layers [expr {[llength $special_signals] == 0 && $mesh(M8) > 0 && $mesh(M9) > 0}] \
    "supply shapes on M8 $mesh(M8), on M9 $mesh(M9); signal nets with special wires: [llength [lsort -unique $special_signals]]"

  set high_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach box [pin_box $bterm] {
      if {[layer_number [lindex $box 4]] > $top} {
        lappend high_pins [$bterm getName]
      }
    }
  }
  judge pin_layers [expr {[llength $high_pins] == 0}] "signal pins above M$top: [llength $high_pins] [lrange $high_pins 0 3]"

  # routed signal wires, read from the DEF itself
  set file [open $::env(CHECK_DEF)]
  set in_nets 0
  set high_wires 0
  while {[gets $file line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      set in_nets 0
    } elseif {$in_nets} {
      foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW) M([0-9]+)} $line] {
        if {$layer > $top} {
          incr high_wires
        }
      }
    }
  }
  close $file
  judge wire_layers [expr {$high_wires == 0}] "signal wire segments above M$top: $high_wires"
}

# Utilization

proc area_figures {block} {
  set cells 0.0
  set physical 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[is_physical $master]} {
      set physical [expr {$physical + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  return [list $cells $physical $macros [expr {[um [$core dx]] * [um [$core dy]]}]]
}

proc check_start_utilization {block} {
  lassign [area_figures $block] cells physical macros core
  set utilization [expr {100.0 * ($cells + $macros) / $core}]
  judge start_utilization [expr {$utilization >= 51.0 && $utilization <= 53.0}] \
    [format "cells %.1f um2 and macros %.1f um2 over a core of %.1f um2: %.2f%% (target 52%%)" $cells $macros $core $utilization]
}

# Taps, buffers and repairs come on top of the starting 52%. Ten points more
# leave the clock tree and hold repair room to work.
proc check_placed_utilization {block} {
  lassign [area_figures $block] cells physical macros core
  set utilization [expr {100.0 * ($cells + $physical + $macros) / $core}]
  judge placed_utilization [expr {$utilization <= 62.0}] \
    [format "cells %.1f, taps %.1f and macros %.1f um2 over %.1f um2: %.2f%% (at most 62%%)" $cells $physical $macros $core $utilization]
}

# Host pipe: its flops in the spine gaps near mid-height

proc check_host_pipe {block} {
  set gaps {}
  foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
      [macros_of $block fakeram_256x128 *lane*]] {
    lassign [box_of $inst] left bottom right top
    if {[llength $gaps] > 0 && $left - [lindex $gaps end 1] < 1.0} {
      lset gaps end 1 $right
    } else {
      lappend gaps [list $left $right 0 $bottom]
    }
  }
  set low_top 0
  foreach inst [macros_of $block fakeram_256x64 *lane*] {
    set low_top [expr {max($low_top, [lindex [box_of $inst] 3])}]
  }
  set flops 0
  set astray {}
  foreach inst [$block getInsts] {
    set name [name_of $inst]
    if {![string match u_host_pipe.* $name] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    incr flops
    lassign [box_of $inst] left bottom right top
    set inside 0
    foreach gap $gaps {
      if {$left >= [lindex $gap 0] && $right <= [lindex $gap 1] && $bottom >= $low_top && $top <= [lindex $gap 3]} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend astray $name
    }
  }
  judge host_pipe_gaps [expr {$flops > 0 && [llength $astray] == 0}] \
    "$flops host-pipe flops, outside the spine gaps: [llength $astray] [lrange $astray 0 3]"
}

# Scan chains against the netlist

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return ""
}

# Buffers and inverters of the kit, also those sized for clocks
proc is_repeater {cell} {
  return [regexp {^(BUF|HB|INV|CKINV)} $cell]
}

# Source of a net through buffers and inverters: {port NAME inversions} or {pin ITERM inversions}
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || [lindex $driver 0] eq "port"} {
      return [concat $driver $inversions]
    }
    set iterm [lindex $driver 1]
    set master [[$iterm getInst] getMaster]
    set cell [$master getName]
    if {![is_repeater $cell]} {
      return [list pin $iterm $inversions]
    }
    if {[regexp {^(INV|CKINV)} $cell]} {
      incr inversions
    }
    set net "NULL"
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[lindex $driver 0] eq "port"} {
      return [lindex $driver 1]
    }
    set inst [[lindex $driver 1] getInst]
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# Clock gate in front of a clock pin, "ungated" where the clock port reaches
# the pin through buffers and inverters alone, or "" where the trace breaks
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[lindex $driver 0] eq "port"} {
      return ungated
    }
    set inst [[lindex $driver 1] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [name_of $inst]
    }
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc check_scan {block chain_file} {
  set scan_twins [dict create]
  set file [open $::tech(scan_cells)]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2} {
      dict set scan_twins [lindex $line 1] [lindex $line 0]
    }
  }
  close $file

  # chain file
  set file [open $chain_file]
  set lines [split [read $file] "\n"]
  close $file
  set chains {}
  set current ""
  set line_number 0
  foreach line $lines {
    incr line_number
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {[regexp {^chain ([0-9]+) (clk_core|clk_host) (scan_in_(core|host)\[[0-9]+\]) (scan_out_(core|host)\[[0-9]+\]) ([0-9]+)$} \
        $line -> index clock scan_in in_kind scan_out out_kind length]} {
      if {$current ne ""} {
        lappend chains $current
      }
      set current [list $index $clock $scan_in $scan_out $length {}]
    } elseif {$current ne "" && [regexp {^\S+$} $line]} {
      lset current 5 [concat [lindex $current 5] [list $line]]
    } else {
      error "$chain_file line $line_number is not understood: $line"
    }
  }
  if {$current ne ""} {
    lappend chains $current
  }

  # counts and lengths
  set lengths(clk_core) {}
  set lengths(clk_host) {}
  set ports_used {}
  set listed [dict create]
  set bad_length {}
  foreach chain $chains {
    lassign $chain index clock scan_in scan_out length flops
    if {[llength $flops] != $length} {
      lappend bad_length $index
    }
    lappend lengths($clock) [llength $flops]
    lappend ports_used $scan_in $scan_out
    foreach flop $flops {
      dict incr listed $flop
    }
  }
  set core_lengths [lsort -integer $lengths(clk_core)]
  set host_lengths [lsort -integer $lengths(clk_host)]
  judge chain_count [expr {[llength $core_lengths] == 16 && [llength $host_lengths] == 2 \
    && [llength [lsort -unique $ports_used]] == [llength $ports_used] && [llength $bad_length] == 0}] \
    "core chains [llength $core_lengths] (target 16), host chains [llength $host_lengths] (target 2), length lines off: [llength $bad_length]"
  judge chain_balance [expr {[llength $core_lengths] > 0 && [llength $host_lengths] > 0
    && [lindex $core_lengths end] - [lindex $core_lengths 0] <= 1 && [lindex $host_lengths end] - [lindex $host_lengths 0] <= 1}] \
    "core lengths [lindex $core_lengths 0] to [lindex $core_lengths end], host lengths [lindex $host_lengths 0] to [lindex $host_lengths end]"

  # every scan flop once, no other register but the synchronizers
  set scan_flops 0
  set unlisted {}
  set plain {}
  set by_name [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [name_of $inst]
    if {[dict exists $scan_twins $cell]} {
      incr scan_flops
      dict set by_name $name $inst
      if {![dict exists $listed $name]} {
        lappend unlisted $name
      }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
      if {![string match *reset_sync* $name]} {
        lappend plain $name
      }
    }
  }
  set twice {}
  set missing {}
  dict for {name count} $listed {
    if {$count != 1} {
      lappend twice $name
    }
    if {![dict exists $by_name $name]} {
      lappend missing $name
    }
  }
  judge chain_coverage [expr {$scan_flops > 0 && [llength $unlisted] == 0 && [llength $twice] == 0 && [llength $missing] == 0}] \
    "$scan_flops scan flops; not in a chain [llength $unlisted], listed twice [llength $twice], listed but absent [llength $missing] [lrange $missing 0 3]"
  judge non_scan_flops [expr {[llength $plain] == 0}] "flops left without scan, other than the reset synchronizers: [llength $plain] [lrange $plain 0 3]"

  # links, clocks, synchronizers and scan enable
  set broken {}
  set inverted {}
  set mixed {}
  set synchronizers {}
  foreach chain $chains {
    lassign $chain index clock scan_in scan_out length flops
    set previous [list port $scan_in]
    foreach name $flops {
      if {[string match *reset_sync* $name]} {
        lappend synchronizers $name
      }
      if {![dict exists $by_name $name]} {
        lappend broken "$index:$name"
        break
      }
      set inst [dict get $by_name $name]
      set source [source_of [[$inst findITerm SI] getNet]]
      if {![same_source $source $previous]} {
        lappend broken "$index:$name"
      } elseif {[lindex $source 2] % 2 != 0} {
        lappend inverted "$index:$name"
      }
      if {[clock_port_of [$inst findITerm CLK]] ne $clock} {
        lappend mixed "$index:$name"
      }
      set previous [list pin [$inst findITerm QN]]
    }
    set out_port [$block findBTerm $scan_out]
    if {$out_port eq "NULL"} {
      lappend broken "$index:$scan_out"
    } else {
      set source [source_of [$out_port getNet]]
      if {![same_source $source $previous]} {
        lappend broken "$index:$scan_out"
      }
    }
  }
  judge chain_links [expr {[llength $broken] == 0}] "links that do not follow the chain file: [llength $broken] [lrange $broken 0 3]"
  judge chain_polarity [expr {[llength $inverted] == 0}] "links with an odd number of inverters added: [llength $inverted] [lrange $inverted 0 3]"
  judge chain_clocks [expr {[llength $mixed] == 0}] "flops on another clock than their chain: [llength $mixed] [lrange $mixed 0 3]"
  judge chain_synchronizers [expr {[llength $synchronizers] == 0}] "reset synchronizer flops in chains: [llength $synchronizers]"

  # A chain that leaves a clock gate's flops and comes back to them crosses
  # between branches of the tree twice where once would do. Spare flops take
  # the clock and the run of their nearest flop, so they are judged with it.
  set split_groups {}
  set untraced {}
  set runs 0
  set spares_in_runs 0
  foreach chain $chains {
    lassign $chain index clock scan_in scan_out length flops
    set current ""
    set left [dict create]
    foreach name $flops {
      if {![dict exists $by_name $name]} {
        continue
      }
      if {[string match spare_* $name]} {
        incr spares_in_runs
      }
      set gate [clock_gate_of [[dict get $by_name $name] findITerm CLK]]
      if {$gate eq ""} {
        lappend untraced "$index:$name"
        continue
      }
      if {$gate ne $current} {
        if {[dict exists $left $gate]} {
          lappend split_groups "$index:$gate"
        }
        if {$current ne ""} {
          dict set left $current 1
        }
        set current $gate
        incr runs
      }
    }
  }
  judge chain_gate_groups [expr {[llength $untraced] == 0 && [llength $split_groups] == 0}] \
    "$runs clock gate runs in all chains; a gate's flops entered again after the chain left them: [llength $split_groups] [lrange $split_groups 0 2]; clocks not traced: [llength $untraced]; spare flops inside runs: $spares_in_runs"

  set enable [$block findNet scan_en]
  set not_enabled {}
  foreach name [dict keys $by_name] {
    set source [source_of [[[dict get $by_name $name] findITerm SE] getNet]]
    if {[lindex $source 0] ne "port" || [lindex $source 1] ne "scan_en" || [lindex $source 2] % 2 != 0} {
      lappend not_enabled $name
    }
  }
  set tree_nets 0
  set widest 0
  set port_loads 0
  set pending [list $enable]
  while {[llength $pending] > 0 && $enable ne "NULL"} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr tree_nets
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set cell [[[$iterm getInst] getMaster] getName]
      if {[is_repeater $cell]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$net eq $enable} {
      set port_loads $loads
    }
    set widest [expr {max($widest, $loads)}]
  }
  # A tree shows in the port's own net: without one it would drive every SE pin.
  judge scan_enable [expr {$enable ne "NULL" && [llength $not_enabled] == 0 && $port_loads <= 16}] \
    "SE pins not driven from scan_en through buffers and inverter pairs: [llength $not_enabled]; the port drives $port_loads pins (at most 16), a tree of $tree_nets nets whose widest drives $widest"
}

proc same_source {source expected} {
  if {[llength $source] < 2 || [lindex $source 0] ne [lindex $expected 0]} {
    return 0
  }
  if {[lindex $source 0] eq "port"} {
    return [expr {[lindex $source 1] eq [lindex $expected 1]}]
  }
  set got [lindex $source 1]
  set want [lindex $expected 1]
  return [expr {[$got getInst] eq [$want getInst] && [[$got getMTerm] getName] eq [[$want getMTerm] getName]}]
}

if {[catch run_checks message]} {
  fail run "the check could not run: $message"
}
finish
