# Outline, die area and utilization of a layout database

proc env_value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "outline: $name is not set"
  }
  return $::env($name)
}

set failures 0

proc judge {name ok detail} {
  if {$ok} {
    puts "pass $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

set database [env_value OUTLINE_DB]
set aspect_target [env_value OUTLINE_ASPECT]
set utilization_limit [env_value OUTLINE_UTILIZATION_MAX_PCT]
foreach file [list $database] {
  if {![file readable $file]} {
    puts "OUTLINE FAIL: cannot read $file"
    exit 1
  }
}

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set aspect [expr {$width / $height}]

# Areas by kind
#
# Fillers and decaps, in any Vt, fill what is left and do not count. Taps
# and macros do, as in the floorplan check.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

puts [format "outline: %s, die %.3f x %.3f um, %.1f um2, core %.1f um2" $database $width $height \
  [expr {$width * $height}] $core_area]
puts [format "outline: cells %.1f um2, taps %.1f um2, macros %.1f um2" $cell_area $tap_area $macro_area]
judge aspect [expr {abs($aspect - $aspect_target) <= 0.002}] \
  [format "width over height %.4f, target %s" $aspect $aspect_target]
judge long_edges [expr {$width > $height}] \
  [format "north and south edges %.3f um, east and west %.3f um" $width $height]
judge utilization [expr {$utilization <= $utilization_limit}] \
  [format "%.2f%% of the core, at most %s%%" $utilization $utilization_limit]

if {$failures > 0} {
  puts "OUTLINE FAIL: $failures of 3 checks"
  exit 1
}
puts [format "OUTLINE PASS: die %.1f um2, aspect %.3f, utilization %.2f%%" [expr {$width * $height}] $aspect $utilization]
exit 0
