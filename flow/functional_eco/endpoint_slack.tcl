# Worst setup slack at SS and hold slack at FF of every endpoint of a finished database
source [file join [file dirname [info script]] .. backend_setup.tcl]

open_corners [env_value LAYOUT_IN]
set ::clock_tree_built 1
read_spef [env_value SLACK_SPEF]
read_constraints

proc worst_slacks {delay corner} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
      dict set worst $endpoint $slack
    }
  }
  return $worst
}

set setup [worst_slacks max ss]
set hold [worst_slacks min ff]
set handle [open [env_value SLACK_OUT] w]
puts $handle "endpoint\tsetup_ss_ps\thold_ff_ps"
foreach endpoint [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
  set values {}
  foreach table [list $setup $hold] {
    lappend values [expr {[dict exists $table $endpoint] ? [format %.1f [dict get $table $endpoint]] : "none"}]
  }
  puts $handle [join [concat [list $endpoint] $values] "\t"]
}
close $handle
puts "endpoint slack: [dict size $setup] setup and [dict size $hold] hold endpoints"
