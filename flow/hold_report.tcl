# Hold buffers of one stage's database, by class

source [file join [file dirname [info script]] layout_setup.tcl]

read_db [env_value HOLD_DB]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "hold report: [env_value HOLD_DB] holds no block"
}

# Hold repair names every buffer that it inserts hold<N>, and the stages give
# it the set-up's hold-buffer list alone. A later repair can still resize a
# hold buffer or change its Vt, so a hold buffer of any other master stops the
# report. The delay cells of the hold list (tech(hold_only)) are barred for
# every repair but a call that repairs hold alone, and such a call also
# resizes buffers of setup repair to them (load_slew4049, a BUFx2, became an
# HB1xp67 once). Those are counted apart as resized by hold repair.
set name_rule {^hold[0-9]+$}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Pins and ports that a net reaches through buffers and inverters, as
# {kind name} pairs
proc endpoints {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_repeater $inst]} {
        set output [signal_output $inst]
        if {$output ne ""} {
          lappend pending [$output getNet]
        }
      } elseif {[is_scan_flop [$master getName]] && $pin eq "SI"} {
        lappend found [list scan [plain_name $inst]/$pin]
      } elseif {[$master isBlock]} {
        lappend found [list sram [plain_name $inst]/$pin]
      } elseif {[$master isSequential]} {
        lappend found [list register [plain_name $inst]/$pin]
      } else {
        lappend found [list logic [plain_name $inst]/$pin]
      }
    }
  }
  return $found
}

# Input port behind a net through buffers and inverters, or ""
proc input_port {net} {
  for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return ""
    }
    set input [signal_input $driver]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Classes
#
# A buffer fed from an input port or reaching an output port is a port
# buffer, whatever it drives, since the port's budget sets its delay. Of the
# rest, a buffer that reaches an SI pin is a scan buffer. One that reaches
# only data pins is an SRAM buffer if an SRAM input is among them, else a
# register buffer if a register is, else a logic buffer (clock-gate enables
# and the like, since the walk stops at the first logic cell). A buffer whose
# loads mix SI and data pins counts as scan and is also counted apart as
# mixed.
set classes {port sram register scan logic}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
set detail [dict create]
set masters [dict create]
set unclassified {}
set off_list [dict create]
set listed_elsewhere 0
set hold_list $tech(hold_buffers)
set hold_only_elsewhere [dict create]
set cell_classes {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain_name $inst]
  if {![regexp $name_rule $name]} {
    if {[$master getName] in $hold_list} {
      incr listed_elsewhere
    }
    if {[$master getName] in $tech(hold_only)} {
      dict lappend hold_only_elsewhere [$master getName] $name
    }
    continue
  }
  if {[$master getName] ni $hold_list} {
    dict incr off_list [$master getName]
    continue
  }
  set input [signal_input $inst]
  set output [signal_output $inst]
  if {$input eq "" || $output eq "" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    lappend unclassified "$name (a pin is open)"
    continue
  }

  set reached [endpoints [$output getNet]]
  if {[llength $reached] == 0} {
    lappend unclassified "$name (reaches no pin)"
    continue
  }
  set kinds [dict create]
  set scan_port 0
  foreach endpoint $reached {
    lassign $endpoint kind pin
    dict set kinds $kind 1
    if {$kind eq "port" && [string match scan_* $pin]} {
      set scan_port 1
    }
  }
  set data [expr {[dict exists $kinds sram] || [dict exists $kinds register] || [dict exists $kinds logic]}]
  set source [input_port [$input getNet]]

  if {$source ne ""} {
    set class port
    dict incr detail [expr {[string match scan_* $source] ? "port scan_input" : "port input"}]
  } elseif {[dict exists $kinds port]} {
    set class port
    dict incr detail [expr {$scan_port ? "port scan_output" : "port output"}]
  } elseif {[dict exists $kinds scan]} {
    set class scan
    if {$data} {
      dict incr detail "scan mixed"
    }
  } else {
    foreach kind {sram register logic} {
      if {[dict exists $kinds $kind]} {
        set class $kind
        break
      }
    }
  }
  incr count($class)
  set area($class) [expr {$area($class) + [master_area $master]}]
  lappend cell_classes "$name $class [$master getName]"
  dict incr masters [$master getName]
}

# Figures
set total 0
set total_area 0.0
foreach class $classes {
  incr total $count($class)
  set total_area [expr {$total_area + $area($class)}]
}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr cells
  }
}

if {[dict size $off_list] > 0} {
  error "hold report: hold buffers whose master is not on the hold-buffer list ($hold_list): $off_list"
}
if {[llength $unclassified] > 0} {
  error "hold report: [llength $unclassified] hold buffers cannot be classified, such as [lrange $unclassified 0 4]"
}
if {$total == 0} {
  error "hold report: no hold buffer in any class (name rule $name_rule)"
}

set out [open [env_value HOLD_REPORT] w]
puts $out "database [file normalize [env_value HOLD_DB]]"
puts $out "rule instance name $name_rule, master on the hold-buffer list ($hold_list)"
foreach class $classes {
  puts $out [format "hold_cells %s %d" $class $count($class)]
  puts $out [format "hold_area_um2 %s %.1f" $class $area($class)]
}
set resized 0
dict for {master names} $hold_only_elsewhere {
  incr resized [llength $names]
  puts $out "hold_resized_cells $master [llength $names] [lrange $names 0 9]"
}
puts $out "hold_resized_cells total $resized"
puts $out [format "hold_cells total %d" $total]
puts $out [format "hold_area_um2 total %.1f" $total_area]
foreach key [lsort [dict keys $detail]] {
  puts $out "hold_detail $key [dict get $detail $key]"
}
foreach key [lsort [dict keys $masters]] {
  puts $out "hold_master $key [dict get $masters $key]"
}
puts $out "hold_list_cells_not_named_hold $listed_elsewhere"
puts $out "cells $cells"
close $out

# One line a hold buffer, when HOLD_CELLS names a file
if {[info exists ::env(HOLD_CELLS)] && $::env(HOLD_CELLS) ne ""} {
  set out [open $::env(HOLD_CELLS) w]
  puts $out [join $cell_classes "\n"]
  close $out
}

puts "hold report: $total hold buffers, port $count(port), sram $count(sram), register $count(register), scan $count(scan), logic $count(logic)"
