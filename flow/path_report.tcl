# Setup paths of one stage's database at SS, timed as that stage times them, for
# the path classes (flow/path_classes.py): every endpoint whose worst path has less
# than PATHS_SLACK_MAX_PS of slack, one path an endpoint, with its clock paths and
# its input pins, so that wire and cell delays stand apart.
#   PATHS_STAGE     place (ideal clocks, the slow corner alone) or cts (propagated
#                   clocks, both corners loaded, placement wire estimates)
#   PATHS_OUT       the report to write
set stage $::env(PATHS_STAGE)
if {$stage eq "place"} {
  source [file join [file dirname [info script]] layout_setup.tcl]
  open_stage [env_value LAYOUT_IN]
  set scene {}
} elseif {$stage eq "cts"} {
  source [file join [file dirname [info script]] backend_setup.tcl]
  open_corners [env_value LAYOUT_IN]
  set ::clock_tree_built 1
  read_constraints
  set scene [list -scenes ss]
} else {
  error "path report: PATHS_STAGE is '$stage', not place or cts"
}
estimate_parasitics -placement
set limit [env_value PATHS_SLACK_MAX_PS]
set paths [find_timing_paths -path_delay max {*}$scene -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $limit]
puts "path report: [llength $paths] endpoints below $limit ps at $stage"
report_checks -path_delay max {*}$scene -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit \
  -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 1 > [env_value PATHS_OUT]
