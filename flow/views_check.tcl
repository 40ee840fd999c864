# Read-back checks of the hand-off views

source [file join [file dirname [info script]] layout_setup.tcl]
source [env_value BACKEND_HOOKS]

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

# Required times of an input, or arrival times of an output, by clock, as
# {late_rise late_fall early_rise early_fall} with --- where there is none
proc port_times {port} {
  set command [expr {[get_property $port direction] eq "input" ? "report_required" : "report_arrival"}]
  with_output_to_variable text [list $command -digits 3 $port]
  set times [dict create]
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock early_rise late_rise early_fall late_fall]} {
      error "views check: unread line from $command [get_full_name $port]: $line"
    }
    dict set times $clock [list $late_rise $late_fall $early_rise $early_fall]
  }
  return $times
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

proc optional_list {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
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
  set cells [get_lib_cells -quiet [env_value VIEWS_LIBRARY]_$corner/$design]
  if {[llength $cells] != 1} {
    error "views check: $model holds no cell $design in a library [env_value VIEWS_LIBRARY]_$corner"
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

# In-context port timing of one corner
#
# The block is timed with the constraints that its models were written
# from, and each port's required or arrival times go to a table with the
# die edge that the abstract puts the port on.
} elseif {$step eq "context"} {
  set corner [env_value CHECK_CORNER]

  foreach file $tech(lef) {
    read_lef $file
  }
  read_lef $lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "views check: $lef holds no $design"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set edges [dict create]
  foreach mterm [$master getMTerms] {
    set box [$mterm getBBox]
    set sides {}
    foreach {side touches} [list west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}] \
                              south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == $height}]] {
      if {$touches} {
        lappend sides $side
      }
    }
    dict set edges [$mterm getName] [join $sides +]
  }

  foreach lib $tech(lib,$corner) {
    read_liberty $lib
  }
  read_verilog $views/$design.v
  link_design $design
  read_sdc [env_value CHECK_MODEL_SDC]
  read_spef $views/${design}_$corner.spef
  # timed as the models are written
  time_inputs_apart

  set clocks [clock_ports]
  set table [open [env_value CHECK_TIMES] w]
  set rows 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks} {
      continue
    }
    if {![dict exists $edges $name] || [dict get $edges $name] eq ""} {
      error "views check: $name lies on no edge of the abstract"
    }
    dict for {clock times} [port_times $port] {
      puts $table [list $name [get_property $port direction] [dict get $edges $name] $clock {*}$times]
      incr rows
    }
  }
  close $table
  if {$rows == 0} {
    error "views check: no port is timed in context at $corner"
  }
  note "context at $corner: $rows port and clock pairs"

# Timing model against the in-context table
#
# The model is placed alone in a top of its own and timed with the same
# constraints, less those that name the block's inside. Each input gets a
# zero input delay on the clock that times it in context, since required
# times do not depend on it. Differences are the model's figure less the
# block's, for setup and hold required times at inputs and for late and
# early arrival times at outputs.
} elseif {$step eq "arcs"} {
  set corner [env_value CHECK_CORNER]
  set tolerance [env_value CHECK_ARC_TOLERANCE_PS]
  set work [env_value CHECK_WORK]
  set untimed [optional_list CHECK_UNTIMED]
  set asynchronous [optional_list CHECK_ASYNCHRONOUS]

  # In-context table
  set context [dict create]
  set in [open [env_value CHECK_TIMES]]
  while {[gets $in line] >= 0} {
    if {[catch {llength $line} count] || $count != 8} {
      error "views check: unread line in the in-context table: $line"
    }
    lassign $line name direction edge clock
    dict set context $name direction $direction
    dict set context $name edge $edge
    dict set context $name clocks $clock [lrange $line 4 end]
  }
  close $in
  if {[dict size $context] == 0} {
    error "views check: the in-context table at $corner is empty"
  }

  # The model in a top of its own
  set model $views/${design}_$corner.lib
  read_liberty $model
  set cells [get_lib_cells -quiet [env_value VIEWS_LIBRARY]_$corner/$design]
  if {[llength $cells] != 1} {
    error "views check: $model holds no cell $design in a library [env_value VIEWS_LIBRARY]_$corner"
  }
  set buses [dict create]
  set scalars {}
  foreach pin [get_lib_pins -of_objects $cells] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      if {[dict exists $buses $bus]} {
        lassign [dict get $buses $bus] direction low high
        set bit [list [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
      } else {
        set bit [list $bit $bit]
      }
      dict set buses $bus [list $direction {*}$bit]
    } else {
      lappend scalars [list $name $direction]
    }
  }
  set names {}
  set declarations {}
  set connections {}
  dict for {bus range} $buses {
    lassign $range direction low high
    lappend names $bus
    lappend declarations "  $direction \[$high:$low\] $bus;"
    lappend connections ".$bus\($bus\)"
  }
  foreach scalar $scalars {
    lassign $scalar name direction
    lappend names $name
    lappend declarations "  $direction $name;"
    lappend connections ".$name\($name\)"
  }
  set top_file $work/model_top_$corner.v
  set out [open $top_file w]
  puts $out "module ${design}_top ([join $names {, }]);"
  puts $out [join $declarations "\n"]
  puts $out "  $design block ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $top_file
  link_design ${design}_top

  # The constraints as a top sees the block
  #
  # Port delays name clock pins inside the block and give way to the zero
  # input delays. The path exceptions start only at the asynchronous
  # inputs, which are not compared, and the SRAM derates name cells inside
  # the block. The constraints' own derates are read last, so the model is
  # timed once without them.
  set in [open [env_value CHECK_MODEL_SDC]]
  set commands {}
  set command ""
  while {[gets $in line] >= 0} {
    if {[string index $line end] eq "\\"} {
      append command [string range $line 0 end-1]
      continue
    }
    append command $line
    if {[string trim $command] ne "" && [string index [string trim $command] 0] ne "#"} {
      lappend commands [string trim $command]
    }
    set command ""
  }
  close $in
  set kept {}
  set derates {}
  set dropped [dict create]
  foreach command $commands {
    set word [lindex [split $command] 0]
    switch -- $word {
      create_clock - set_clock_uncertainty - set_propagated_clock - set_load - set_case_analysis {
        lappend kept $command
      }
      set_timing_derate {
        if {[string match {*\[get_*} $command]} {
          dict incr dropped $word
        } else {
          lappend derates $command
        }
      }
      current_design - set_input_delay - set_output_delay - set_max_delay - set_false_path {
        dict incr dropped $word
      }
      default {
        error "views check: the constraints hold $word, which the check does not place in a top"
      }
    }
  }
  set base_sdc $work/model_top_$corner.sdc
  set derate_sdc $work/model_top_derates_$corner.sdc
  set out [open $base_sdc w]
  puts $out [join $kept "\n"]
  close $out
  set out [open $derate_sdc w]
  puts $out [join $derates "\n"]
  close $out
  read_sdc $base_sdc
  dict for {name facts} $context {
    if {[dict get $facts direction] eq "input"} {
      foreach clock [dict keys [dict get $facts clocks]] {
        set_input_delay 0 -clock [get_clocks $clock] -add_delay [get_ports $name]
      }
    }
  }
  note "arcs at $corner: [llength $kept] constraints and [llength $derates] derates placed in the top,\
    left out [lsort -stride 2 $dropped]"

  # Ports of the model and of the table
  set clocks [clock_ports]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks || $name in $untimed} {
      if {[dict exists $context $name]} {
        fail "arcs: $name is timed in context, though listed as a clock or untimed input"
      }
    } elseif {![dict exists $context $name]} {
      fail "arcs: $name has no in-context timing at $corner"
    }
  }

  # Model against context, without and with the derates
  set kinds(input) {setup setup hold hold}
  set kinds(output) {late late early early}
  set transitions {rise fall rise fall}
  foreach pass {bare derated} {
    if {$pass eq "derated"} {
      read_sdc $derate_sdc
    }
    set worst [dict create]
    set compared 0
    set outside {}
    dict for {name facts} $context {
      set direction [dict get $facts direction]
      set model_times [port_times [get_ports $name]]
      if {$name in $asynchronous} {
        if {$pass eq "derated"} {
          note "arcs at $corner: $name not compared, in context [dict get $facts clocks], model $model_times"
        }
        continue
      }
      dict for {clock times} [dict get $facts clocks] {
        if {![dict exists $model_times $clock]} {
          fail "arcs: the model at $corner has no $clock timing on $name"
          continue
        }
        foreach block_time $times model_time [dict get $model_times $clock] \
          kind $kinds($direction) transition $transitions {
          if {$block_time eq "---" && $model_time eq "---"} {
            continue
          }
          if {$block_time eq "---" || $model_time eq "---"} {
            fail "arcs: $name $kind $transition on $clock is $block_time in context and $model_time in the model"
            continue
          }
          set difference [expr {$model_time - $block_time}]
          set key [list [dict get $facts edge] $direction $kind]
          if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
            dict set worst $key [list $difference $name $transition]
          }
          if {$pass eq "derated" && abs($difference) > $tolerance} {
            lappend outside [format "%s %s %s on %s %+.3f ps (model %s, context %s)" \
              $name $kind $transition $clock $difference $model_time $block_time]
          }
          incr compared
        }
      }
      foreach clock [dict keys $model_times] {
        if {![dict exists $facts clocks $clock]} {
          fail "arcs: the model at $corner times $name on $clock, which the block does not"
        }
      }
    }
    if {$pass eq "bare"} {
      foreach {direction kind} {input setup input hold output late output early} {
        set largest 0.0
        set where ""
        dict for {key found} $worst {
          if {[lrange $key 1 2] eq [list $direction $kind] && abs([lindex $found 0]) >= abs($largest)} {
            set largest [lindex $found 0]
            set where [lindex $found 1]
          }
        }
        note [format "arcs at %s: without the derates in the top, %s %s differs by up to %+.2f ps (%s)" \
          $corner $direction $kind $largest $where]
      }
    }
  }
  if {$compared == 0} {
    error "views check: no figure compared at $corner"
  }
  if {[llength $outside] > 0} {
    fail "arcs: [llength $outside] figures differ by more than $tolerance ps at $corner, first [join [lrange $outside 0 4] {; }]"
  }
  foreach key [lsort [dict keys $worst]] {
    lassign $key edge direction kind
    lassign [dict get $worst $key] difference name transition
    note [format "arcs at %s: %-5s %-6s %-5s worst %+.3f ps (%s %s)" $corner $edge $direction $kind \
      $difference $name $transition]
  }
  note "arcs at $corner: $compared figures compared, tolerance $tolerance ps"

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
