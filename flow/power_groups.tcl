# Workload power by group at the typical corner, and the clock network by cell

proc env_value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power groups: $name is not set"
  }
  return $::env($name)
}

set tech_file [env_value POWER_TECH]
set database [env_value POWER_DB]
set sdc [env_value POWER_SDC]
set spef [env_value POWER_SPEF]
set activity [env_value POWER_ACTIVITY]
set scope [env_value POWER_ACTIVITY_SCOPE]
set report [env_value POWER_REPORT]
foreach file [list $tech_file $database $sdc $spef $activity] {
  if {![file readable $file] || [file size $file] == 0} {
    error "power groups: cannot read $file"
  }
}

source $tech_file
foreach lib $tech(lib,tt) {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
read_saif -scope $scope $activity

# Groups
#
# The timer puts every cell that drives a clock net (tree buffers, clock gates
# and the clock port buffers) into the clock group, and the registers' own
# clock pin power into the sequential group.
with_output_to_variable text {report_power -digits 9}
set handle [open $report w]
set found {}
foreach line [split $text "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] ni {Sequential Combinational Clock Macro Total}} {
    continue
  }
  if {[llength $words] < 5} {
    error "power groups: cannot read '$line'"
  }
  set values [lmap value [lrange $words 1 4] {
    if {![string is double -strict $value]} {
      error "power groups: cannot read '$line'"
    }
    format %.4f [expr {$value * 1000.0}]
  }]
  set group [string tolower [lindex $words 0]]
  puts $handle "power_mw tt $group [join $values { }]"
  lappend found $group
}
foreach group {sequential combinational clock macro total} {
  if {$group ni $found} {
    error "power groups: no $group line in the power report"
  }
}

# Clock network by master
set block [ord::get_db_block]
set drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]
    }
  }
}
set drivers [lsort -unique $drivers]
if {[llength $drivers] == 0} {
  error "power groups: no clock net has a driver"
}
with_output_to_variable text {report_power -instances [get_cells $drivers] -digits 9}
set count [dict create]
set power [dict create]
set read 0
foreach line [split $text "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] != 5 || ![string is double -strict [lindex $words 3]]} {
    continue
  }
  set master [get_property [get_cells [lindex $words 4]] ref_name]
  dict incr count $master
  if {![dict exists $power $master]} {
    dict set power $master 0.0
  }
  dict set power $master [expr {[dict get $power $master] + 1000.0 * [lindex $words 3]}]
  incr read
}
if {$read != [llength $drivers]} {
  error "power groups: read $read of [llength $drivers] clock drivers from the instance report"
}
dict for {master cells} $count {
  puts $handle [format "clock_cells tt %s %d %.4f" $master $cells [dict get $power $master]]
}

# Spare cells, all and the flops alone, whose clock pins toggle every cycle
set spares [get_cells -quiet spare_*]
if {[llength $spares] > 0} {
  with_output_to_variable text {report_power -instances $spares -digits 9}
  set spare_power [dict create all 0.0 flops 0.0]
  set spare_count [dict create all 0 flops 0]
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] != 5 || ![string is double -strict [lindex $words 3]]} {
      continue
    }
    set kinds all
    if {[string match SDF* [get_property [get_cells [lindex $words 4]] ref_name]]} {
      lappend kinds flops
    }
    foreach kind $kinds {
      dict set spare_power $kind [expr {[dict get $spare_power $kind] + 1000.0 * [lindex $words 3]}]
      dict incr spare_count $kind
    }
  }
  if {[dict get $spare_count all] != [llength $spares]} {
    error "power groups: read [dict get $spare_count all] of [llength $spares] spare cells from the instance report"
  }
  foreach kind {all flops} {
    puts $handle [format "spare_power_mw tt %s %d %.4f" $kind [dict get $spare_count $kind] [dict get $spare_power $kind]]
  }
}
close $handle
puts "power groups: [llength $found] groups and [llength $drivers] clock drivers"
