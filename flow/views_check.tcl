# Read-back checks of the hand-off views

source [file join [file dirname [info script]] layout_setup.tcl]

set views [env_value VIEWS_DIR]
set step [env_value CHECK_STEP]
set failures 0

proc fail {message} {
  puts "views check: FAIL $message"
  incr ::failures
}

proc note {message} {
  puts "views check: $message"
}

# Value of a simple attribute in a Liberty header, read up to the first cell
proc header_value {file key} {
  set in [open $file]
  set value ""
  while {[gets $in line] >= 0} {
    if {[regexp "^\\s*$key\\s*:\\s*(\[-+0-9.eE\]+)" $line -> value] || [regexp {^\s*cell\s*\(} $line]} {
      break
    }
  }
  close $in
  if {$value eq ""} {
    error "views check: $file has no $key"
  }
  return $value
}

# Timing groups of a timing model, read from its text: the kinds of check and
# arc on each pin ("clock" on a clock pin), the minimum period of each clock,
# and the latest clock-to-output delay at the smallest slew and load. The
# model writes its early arcs with an sdf_cond, so those are passed by.
proc model_arcs {file} {
  set kinds [dict create]
  set periods [dict create]
  set latest ""
  set pin ""
  set kind ""
  set early 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      dict set kinds $pin {}
    } elseif {[regexp {^\s*clock\s*:\s*true} $line]} {
      dict lappend kinds $pin clock
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set kind ""
      set early 0
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> kind]} {
      dict lappend kinds $pin $kind
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
      set early 1
    } elseif {$kind eq "rising_edge" && !$early && [regexp {^\s*cell_rise\(} $line]} {
      set delay [table_start $in $file $pin]
      if {$latest eq "" || $delay > $latest} {
        set latest $delay
      }
    } elseif {$kind eq "minimum_period" && [regexp {^\s*rise_constraint\(} $line]} {
      dict set periods $pin [table_start $in $file $pin]
    }
  }
  close $in
  if {$latest eq ""} {
    error "views check: $file has no clock-to-output arc"
  }
  if {[dict size $periods] == 0} {
    error "views check: $file has no minimum period"
  }
  return [list $kinds $latest $periods]
}

# First entry of the table that starts on the next line
proc table_start {in file pin} {
  if {[gets $in line] < 0 || ![regexp {values\("\s*([-+0-9.eE]+)} $line -> value]} {
    error "views check: $file has a table without values on $pin"
  }
  return $value
}

# Signal pins of the abstract, {name direction} with the direction in lower case
proc abstract_pins {lef} {
  set master [[ord::get_db] findMaster $::design]
  if {$master eq "NULL"} {
    error "views check: $lef holds no $::design"
  }
  set pins [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  return $pins
}

proc compare_pins {what expected found} {
  set missing {}
  set turned {}
  foreach name [dict keys $expected] {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne [dict get $expected $name]} {
      lappend turned $name
    }
  }
  set extra {}
  foreach name [dict keys $found] {
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
  }
  if {[llength $missing] + [llength $extra] + [llength $turned] == 0} {
    note "$what: [dict size $found] signal pins, as in the abstract"
  }
  if {[llength $missing] > 0} {
    fail "$what lacks [llength $missing] pins of the abstract, first [lrange [lsort $missing] 0 4]"
  }
  if {[llength $extra] > 0} {
    fail "$what has [llength $extra] pins that the abstract lacks, first [lrange [lsort $extra] 0 4]"
  }
  if {[llength $turned] > 0} {
    fail "$what differs from the abstract in the direction of [llength $turned] pins, first [lrange [lsort $turned] 0 4]"
  }
}

set lef $views/$design.lef

# Abstract, netlist, constraints of one mode and parasitics of one corner
if {$step eq "layout"} {
  set corner [env_value CHECK_CORNER]
  set mode [env_value CHECK_MODE]

  foreach file $tech(lef) {
    read_lef $file
  }
  read_lef $lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "views check: $lef holds no $design"
  }
  if {[$master getType] ne "BLOCK"} {
    fail "abstract: class [$master getType], not BLOCK"
  }
  note [format "abstract: %.3f by %.3f um" [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]

  # Pins with a shape on a routing layer
  set layers [dict create]
  set top_level 0
  set bare {}
  foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          dict incr layers [$layer getName]
          set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
          incr shapes
        }
      }
    }
    if {$shapes == 0} {
      lappend bare [$mterm getName]
    }
  }
  if {[llength $bare] > 0} {
    fail "abstract: [llength $bare] pins without a shape on a routing layer, first [lrange $bare 0 4]"
  }
  note "abstract: pin shapes by layer [lsort -stride 2 $layers]"

  # Obstructions on every routing layer up to the highest pin
  set blocked {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend blocked [$layer getName]
    }
  }
  set open {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level && [$layer getName] ni $blocked} {
      lappend open [$layer getName]
    }
  }
  if {[llength $open] > 0} {
    fail "abstract: no obstruction on [join $open {, }]"
  }
  note "abstract: obstructions on [join [lsort -unique $blocked] {, }]"

  # Netlist
  foreach lib $tech(lib,$corner) {
    read_liberty $lib
  }
  read_verilog $views/$design.v
  link_design $design
  set ports [dict create]
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
  }
  compare_pins "netlist" [abstract_pins $lef] $ports

  # Constraints
  read_sdc $views/${design}_$mode.sdc
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  if {[llength $clocks] == 0} {
    fail "constraints: no clock in $mode"
  }
  note "constraints: $mode clocks [lmap clock [all_clocks] {list [get_name $clock] [get_property $clock period]}] ps"

  # Parasitics
  #
  # A driver without loads has no wire, so it is the only kind that may stay
  # without parasitics.
  read_spef $views/${design}_$corner.spef
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "views check: unreadable annotation report"
  }
  set loaded {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] == 0} {
      error "views check: unknown driver $name in the annotation report"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads] > 0} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] > 0} {
    fail "parasitics: [llength $loaded] loaded drivers without parasitics at $corner, first [lrange $loaded 0 4]"
  } else {
    note "parasitics: $unannotated drivers without parasitics at $corner, none with a load"
  }

  # Every clock timed
  foreach clock $clocks {
    foreach {side label} {max setup min hold} {
      set paths [find_timing_paths -path_group [list $clock] -path_delay $side -group_path_count 1]
      if {[llength $paths] == 0} {
        fail "constraints: no $label path on $clock at $corner in $mode"
      } else {
        note [format "timing: %s %s slack %.1f ps at %s in %s" $clock $label [get_property [lindex $paths 0] slack] \
          $corner $mode]
      }
    }
  }

# Timing model of one corner, alone in its session
} elseif {$step eq "model"} {
  set corner [env_value CHECK_CORNER]
  set model $views/${design}_$corner.lib

  read_lef [lindex $tech(lef) 0]
  read_lef $lef
  read_liberty $model
  set cells [get_lib_cells -quiet ${design}_$corner/$design]
  if {[llength $cells] != 1} {
    error "views check: $model holds no cell $design in a library ${design}_$corner"
  }
  set pins [dict create]
  foreach pin [get_lib_pins -of_objects $cells] {
    dict set pins [get_name $pin] [get_property $pin direction]
  }
  set expected [abstract_pins $lef]
  compare_pins "model at $corner" $expected $pins

  # Conditions of the corner's cells
  set cell_library [lindex $tech(lib,$corner) 0]
  foreach key {nom_voltage nom_temperature} {
    set want [header_value $cell_library $key]
    set have [header_value $model $key]
    if {$want != $have} {
      fail "model at $corner: $key $have, the cells have $want"
    }
  }

  # Arcs on every port
  #
  # Clock ports carry only their own checks. The inputs that the mode holds
  # by case analysis get no arc.
  set untimed [expr {[info exists ::env(CHECK_UNTIMED)] ? $::env(CHECK_UNTIMED) : ""}]
  lassign [model_arcs $model] kinds latest periods
  set without {}
  dict for {name direction} $expected {
    if {![dict exists $kinds $name] || "clock" in [dict get $kinds $name] || $name in $untimed} {
      continue
    }
    set need [expr {$direction eq "output" ? "rising_edge" : "setup_rising"}]
    if {$need ni [dict get $kinds $name]} {
      lappend without $name
    }
  }
  if {[llength $without] > 0} {
    fail "model at $corner: [llength $without] ports without a clock arc or setup check, first [lrange $without 0 4]"
  }
  note "model at $corner: nom_voltage [header_value $model nom_voltage],\
    nom_temperature [header_value $model nom_temperature], latest clock-to-output $latest ps,\
    minimum period [lsort -stride 2 $periods] ps"

# Models against each other
#
# Each faster corner must give a shorter clock-to-output and a shorter
# minimum period on every clock. A model written while a slower corner was
# loaded fails here.
} elseif {$step eq "corners"} {
  set previous ""
  foreach corner [env_value CHECK_CORNERS] {
    lassign [model_arcs $views/${design}_$corner.lib] kinds latest periods
    note "corners: at $corner latest clock-to-output $latest ps, minimum period [lsort -stride 2 $periods] ps"
    if {$previous ne ""} {
      lassign $previous slower slower_latest slower_periods
      if {$latest >= $slower_latest} {
        fail "corners: clock-to-output at $corner ($latest ps) is not below $slower ($slower_latest ps)"
      }
      dict for {clock period} $periods {
        if {![dict exists $slower_periods $clock] || $period >= [dict get $slower_periods $clock]} {
          fail "corners: minimum period of $clock at $corner ($period ps) is not below $slower"
        }
      }
    }
    set previous [list $corner $latest $periods]
  }

} else {
  error "views check: unknown step $step"
}

if {$failures > 0} {
  error "views check: $failures failures in step $step"
}
note "$step passed"
