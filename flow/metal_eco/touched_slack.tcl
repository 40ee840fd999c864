# Metal-only ECO: worst setup slack at SS and hold slack at FF through each touched net
source [file join [file dirname [info script]] .. backend_setup.tcl]

open_corners [env_value LAYOUT_IN]
set ::clock_tree_built 1
foreach corner {ss ff} {
  read_spef -corner $corner [env_value SLACK_SPEF_PREFIX]_$corner.spef
}
read_constraints

proc path_slack {pin delay corner} {
  set paths [find_timing_paths -through $pin -path_delay $delay -scenes $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return none
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [format %.1f $worst]
}

set block [ord::get_db_block]
set nets [open [env_value SLACK_NETS]]
set handle [open [env_value SLACK_OUT] w]
puts $handle "net\tdriver\tsetup_ss_ps\thold_ff_ps\tcore_period_ps=[env_value CORE_PERIOD_PS]"
set found 0
foreach name [split [read $nets] "\n"] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $handle "$name\tabsent\t-\t-"
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      set driver [$bterm getName]
    }
  }
  if {$driver eq ""} {
    error "touched slack: net $name has no driver"
  }
  set pin [sta::find_pin $driver]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [sta::find_port $driver]
  }
  puts $handle "$name\t$driver\t[path_slack $pin max ss]\t[path_slack $pin min ff]"
  incr found
}
close $nets
close $handle
if {$found == 0} {
  error "touched slack: none of the nets is in the layout"
}
puts "touched slack: $found nets timed"
