# Metal-only ECO: worst setup slack at SS of every net of the start layout, at its driver
source [file join [file dirname [info script]] .. backend_setup.tcl]

open_corners [env_value LAYOUT_IN]
set ::clock_tree_built 1
read_spef -corner ss [env_value SLACK_SPEF]
read_constraints

set handle [open [env_value SLACK_OUT] w]
puts $handle "# net, worst setup slack at SS through its driver (ps), CORE_PERIOD_PS=[env_value CORE_PERIOD_PS]"
set written 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    puts $handle "[$net getName] [format %.1f $slack]"
    incr written
  }
}
close $handle
if {$written < 1000} {
  error "net slack: only $written nets have a setup slack"
}
puts "net slack: $written nets"
