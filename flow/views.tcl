# Hand-off views written from the final database

source [file join [file dirname [info script]] layout_setup.tcl]
source [env_value BACKEND_HOOKS]

set step [env_value VIEWS_STEP]
set out [env_value VIEWS_OUT]

# Abstract
#
# Every layer that the block uses is blocked over the whole die, since the
# chip must not route over the block on any layer.
if {$step eq "abstract"} {
  read_db [env_value LAYOUT_IN]
  write_abstract_lef -bloat_occupied_layers $out

# Timing model
#
# One corner per session. With several corners loaded, the faster views take
# the slow corner's clock-to-output delays.
} elseif {$step eq "model"} {
  set corner [env_value VIEWS_CORNER]
  foreach lib $tech(lib,$corner) {
    read_liberty $lib
  }
  read_db [env_value LAYOUT_IN]
  read_sdc [env_value VIEWS_SDC]
  read_spef [env_value VIEWS_SPEF]
  time_inputs_apart
  write_timing_model -library_name [env_value VIEWS_LIBRARY]_$corner -cell_name $design $out

# Constraints of one mode
#
# The final stage writes the functional constraints with the slow and fast
# corners loaded and the SS parasitics read, and the port budgets follow the
# clock arrival that this gives, so every mode is written the same way.
} elseif {$step eq "constraints"} {
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib $tech(lib,$corner) {
      read_liberty -corner $corner $lib
    }
  }
  read_db [env_value LAYOUT_IN]
  read_spef [env_value VIEWS_SPEF]
  set ::clock_tree_built 1
  read_sdc [env_value VIEWS_MODE_SDC]
  write_sdc $out

} else {
  error "views: unknown step $step"
}
