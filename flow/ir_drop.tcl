# Static IR drop with the bump grid moved over one pitch

proc env_value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ir drop: $name is not set"
  }
  return $::env($name)
}

proc fail {message} {
  puts "IR DROP FAIL: $message"
  exit 1
}

set tech_file [env_value IR_TECH]
set database [env_value IR_DB]
set sdc [env_value IR_SDC]
set spef [env_value IR_SPEF]
set out [env_value IR_OUT]
set limit_pct [env_value IR_MAX_PCT]
set sram_extra_w [expr {[env_value IR_SRAM_MW] / 1000.0}]
set activity [env_value IR_ACTIVITY]
set activity_scope [env_value IR_ACTIVITY_SCOPE]
set activity_min_pct [env_value IR_ACTIVITY_MIN_PCT]
foreach file [list $tech_file $database $sdc $spef $activity] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {[file size $activity] == 0} {
  fail "the activity file $activity is empty"
}
file mkdir $out

# Typical corner, where the limit applies
source $tech_file
foreach lib $tech(lib,tt) {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# The platform gives M8 and M9 no resistance, and the drop analysis can stop
# without one. These are the extraction rules' values, as in the flow.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The flow's wire model is fitted on the signal layers alone, so the M1 rails and
# the cuts above M7 take the platform's values.
set_layer_rc -layer M1 -resistance 7.04175E-02
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Workload activity
#
# A net counts as annotated when its driver takes its activity from the file.
# Nets of a free-running clock tree take their clock's rate from the
# constraints even where the file has them, so they are counted apart. No
# global activity is set, because it would override the file on every net.
read_saif -scope $activity_scope $activity
set driven 0
set annotated 0
set clocked 0
foreach net [get_nets *] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    set drivers [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $drivers] == 0} {
    continue
  }
  incr driven
  switch [lindex [get_property [lindex $drivers 0] activity] 2] {
    saif {incr annotated}
    clock {incr clocked}
  }
}
if {$driven == 0} {
  fail "no net with a driver in $database"
}
set annotated_pct [expr {100.0 * $annotated / $driven}]
set annotation [format "%d of %d driven nets (%.2f%%) from %s, %d on free-running clock trees at their clock's rate" \
  $annotated $driven $annotated_pct $activity $clocked]
if {$annotated_pct < $activity_min_pct} {
  fail [format "the activity file annotates %d of %d driven nets (%.2f%%), under %s%%" \
    $annotated $driven $annotated_pct $activity_min_pct]
}

# SRAMs: Liberty power plus the specification's allowance each
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] == 0} {
  fail "no SRAMs in $database"
}
with_output_to_variable text {report_power -instances $macros -digits 6}
set sram_liberty 0.0
set sram_total 0.0
set priced 0
foreach line [split $text "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] != 5 || [lindex $words 4] ni $macros} {
    continue
  }
  set sram_liberty [expr {$sram_liberty + [lindex $words 3]}]
  set power [expr {[lindex $words 3] + $sram_extra_w}]
  set_pdnsim_inst_power -inst [lindex $words 4] -power $power
  set sram_total [expr {$sram_total + $power}]
  incr priced
}
if {$priced != [llength $macros]} {
  fail "found the power of $priced of [llength $macros] SRAMs in the power report"
}
with_output_to_variable text {report_power -digits 6}
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> liberty_total]} {
  fail "cannot read the total power from the power report"
}
set block_total [expr {$liberty_total - $sram_liberty + $sram_total}]
set cells_total [expr {$liberty_total - $sram_liberty}]
set sram_allowance [expr {$sram_total - $sram_liberty}]
set handle [open $out/power.csv w]
puts $handle "part,mw"
foreach {part watts} [list sram_liberty $sram_liberty sram_allowance $sram_allowance standard_cells $cells_total \
                        total $block_total] {
  puts $handle [format "%s,%.4f" $part [expr {1000.0 * $watts}]]
}
close $handle

# M9 straps of each supply, as {left right bottom top} in microns
proc m9_straps {net_name} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}] \
        [expr {double([$box yMin]) / $units}] [expr {double([$box yMax]) / $units}]]
    }
  }
  if {[llength $straps] == 0} {
    fail "$net_name has no M9 straps"
  }
  return $straps
}

# Bump grid
#
# A 16 um pad per rail every 50 um, the first VDD pad centred at (25, 25) um
# from the die's lower left corner and the VSS grid 25 um further in both x
# and y. A pad feeds each M9 strap of its rail that lies under it, at points
# every micron along the strap's centre line inside the pad.
set pitch 50.0
set pad 16.0
set point_step 1.0
set grid_origin(VDD) {25.0 25.0}
set grid_origin(VSS) {50.0 50.0}
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]

proc pad_points {straps center_x center_y} {
  global pad point_step
  set points {}
  set half [expr {$pad / 2.0}]
  foreach strap $straps {
    lassign $strap left right bottom top
    if {$right <= $center_x - $half || $left >= $center_x + $half} {
      continue
    }
    set x [expr {($left + $right) / 2.0}]
    set size [expr {min($right - $left, $pad)}]
    set low [expr {max($bottom, $center_y - $half)}]
    set high [expr {min($top, $center_y + $half)}]
    for {set y $low} {$y <= $high + 1e-6} {set y [expr {$y + $point_step}]} {
      lappend points [list $x $y $size]
    }
  }
  return $points
}

# Writes the source file for one rail and offset, and returns the pad and point counts
proc write_sources {file net_name straps offset_x offset_y} {
  global pitch pad grid_origin die_width die_height supply
  lassign $grid_origin($net_name) origin_x origin_y
  set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set start_x [expr {fmod($origin_x + $offset_x, $pitch) - $pitch}]
  set start_y [expr {fmod($origin_y + $offset_y, $pitch) - $pitch}]
  set handle [open $file w]
  set pads 0
  set points 0
  for {set x $start_x} {$x - $pad / 2.0 < $die_width} {set x [expr {$x + $pitch}]} {
    for {set y $start_y} {$y - $pad / 2.0 < $die_height} {set y [expr {$y + $pitch}]} {
      set fed [pad_points $straps $x $y]
      if {[llength $fed] == 0} {
        continue
      }
      incr pads
      foreach point $fed {
        lassign $point point_x point_y size
        puts $handle [format "%.4f, %.4f, %.4f, %.3f" $point_x $point_y $size $volts]
        incr points
      }
    }
  }
  close $handle
  return [list $pads $points]
}

proc analyze {net_name sources} {
  with_output_to_variable text {analyze_power_grid -net $net_name -vsrc $sources}
  if {![regexp {Worstcase IR drop:\s*(\S+)} $text -> worst]
      || ![regexp {Average IR drop\s*:\s*(\S+)} $text -> average]
      || ![regexp {Total power\s*:\s*(\S+)} $text -> power]} {
    puts $text
    fail "cannot read the drop of $net_name from the analysis"
  }
  return [list $worst $average $power]
}

# Search over one pitch
set step [env_value IR_OFFSET_STEP]
set table [open $out/ir_offsets.csv w]
puts $table "# static drop at the typical corner, bump grid moved by (offset_x, offset_y) from its position in the integration notes"
puts $table "rail,offset_x_um,offset_y_um,pads,points,worst_mv,worst_pct,average_mv"
set failed 0
foreach net_name {VDD VSS} {
  set straps [m9_straps $net_name]
  set worst_pct -1
  for {set offset_x 0.0} {$offset_x < $pitch - 1e-6} {set offset_x [expr {$offset_x + $step}]} {
    for {set offset_y 0.0} {$offset_y < $pitch - 1e-6} {set offset_y [expr {$offset_y + $step}]} {
      set sources $out/${net_name}.vsrc
      lassign [write_sources $sources $net_name $straps $offset_x $offset_y] pads points
      if {$points == 0} {
        fail "no feed point for $net_name at offset ($offset_x, $offset_y)"
      }
      lassign [analyze $net_name $sources] worst average power
      set analyzed_power($net_name) $power
      set pct [expr {100.0 * $worst / $supply}]
      puts $table [format "%s,%.1f,%.1f,%d,%d,%.2f,%.3f,%.2f" $net_name $offset_x $offset_y $pads $points \
        [expr {1000.0 * $worst}] $pct [expr {1000.0 * $average}]]
      if {$offset_x == 0.0 && $offset_y == 0.0} {
        set nominal($net_name) [list $pct $worst $pads $points]
      }
      if {$pct > $worst_pct} {
        set worst_pct $pct
        set worst_at($net_name) [list $pct $worst $offset_x $offset_y $pads $points]
      }
    }
  }
  if {$worst_pct > $limit_pct} {
    incr failed
  }
}
close $table

# Summary
set summary [open $out/ir_drop.txt w]
foreach handle [list stdout $summary] {
  puts $handle [format "ir drop: %s, typical corner, %.2f mW in all" $database [expr {1000.0 * $block_total}]]
  puts $handle [format "ir drop: %d SRAMs %.2f mW from Liberty and %.2f mW allowance (%.1f mW each), standard cells %.2f mW" \
    [llength $macros] [expr {1000.0 * $sram_liberty}] [expr {1000.0 * $sram_allowance}] [expr {1000.0 * $sram_extra_w}] \
    [expr {1000.0 * $cells_total}]]
  puts $handle "ir drop: activity of $annotation"
  foreach net_name {VDD VSS} {
    puts $handle [format "ir drop: %s analysis takes %.1f mW" $net_name [expr {1000.0 * $analyzed_power($net_name)}]]
    lassign $nominal($net_name) pct worst pads points
    puts $handle [format "ir drop: %s at the nominal bump grid %.2f mV (%.3f%%) from %d pads, %d points" \
      $net_name [expr {1000.0 * $worst}] $pct $pads $points]
    lassign $worst_at($net_name) pct worst offset_x offset_y pads points
    puts $handle [format "ir drop: %s at the worst offset (%.1f, %.1f) um %.2f mV (%.3f%%) from %d pads, %d points, limit %s%%" \
      $net_name $offset_x $offset_y [expr {1000.0 * $worst}] $pct $pads $points $limit_pct]
  }
}
close $summary

if {$failed > 0} {
  fail "$failed rails exceed $limit_pct% at their worst offset"
}
puts "IR DROP PASS: both rails within $limit_pct% at every offset of the bump grid"
exit 0
