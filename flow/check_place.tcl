# Placed design against its constraints: endpoints, macros and supplies
source [file join [file dirname [info script]] layout_setup.tcl]

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

read_slow_corner
read_db [env_value CHECK_DB]
set block [ord::get_db_block]

# The mode's constraints. The make rule fails the run on any object that the SDC
# names and the design lacks, since read_sdc only warns of it.
set sdc [env_value CHECK_SDC]
puts "check place: reading $sdc"
read_sdc $sdc
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
if {[string trim $report] ne ""} {
  fail "check_setup on $sdc:\n$report"
}

# macros inside the core, on the grid, placed and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail "no macro found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set dx [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
    set dy [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
    if {$other ne $inst && $dx > 0 && $dy > 0} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "check place: [llength $macros] macros"

# every supply pin on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$net getSigType] ne [$mterm getSigType]} {
        incr unconnected
        if {$unconnected <= 10} {
          fail "supply pin [$inst getName]/[$mterm getName] is not on a [$mterm getSigType] net"
        }
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid $net: $message"
  }
}

check_placement -verbose

if {$failures > 0} {
  puts "check place: $failures failures"
  exit 1
}
puts "check place: passed"
