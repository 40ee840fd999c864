# Shared set-up of the layout stages

set design cyanite_rre

proc env_value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "layout: $name is not set"
  }
  return $::env($name)
}

# Views, layers and cell lists of the technology set-up
source [env_value LAYOUT_TECH]

proc read_slow_corner {} {
  foreach lib $::tech(lib,ss) {
    read_liberty $lib
  }
}

# Flops and their scan twins, one pair a line
set scan_twins [dict create]
set twin_file [open $tech(scan_cells)]
foreach line [split [read $twin_file] "\n"] {
  if {[llength $line] == 2} {
    dict set scan_twins [lindex $line 0] [lindex $line 1]
  }
}
close $twin_file

# Liberty, the previous stage's database, the functional SDC and the wire model
proc open_stage {db} {
  read_slow_corner
  read_db $db
  read_sdc [env_value LAYOUT_SDC]
  source [env_value LAYOUT_RC]
  apply_dont_use
}

# The synthesis list bars the scan flops, which exist from the scan swap on,
# so the layout lifts that bar to let repairs size them.
proc apply_dont_use {} {
  set barred {}
  foreach cell $::tech(dont_use) {
    if {![is_scan_flop $cell]} {
      lappend barred $cell
    }
  }
  set_dont_use $barred
}

proc save_stage {directory} {
  file mkdir $directory
  check_spares $directory
  write_db $directory/$::design.odb
  write_def $directory/$::design.def
}

# Spare cells against the previous stage's list
#
# Every stage writes the spares it holds, and fails when one that the stage
# before it held was removed, resized or moved. A spare counts as used once
# one of its inputs has left its cluster's tie net.
proc check_spares {directory} {
  set current [dict create]
  set used 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict set current [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}
          && ($net eq "NULL" || ![string match spare_*_lo [$net getName]])} {
        incr used
        break
      }
    }
  }

  set table [open $directory/spares.tsv w]
  puts $table "# spare cells of this stage: name master x y orient (database units)"
  dict for {name fields} $current {
    puts $table "$name $fields"
  }
  close $table

  set before [dict create]
  set previous ""
  if {[info exists ::env(LAYOUT_IN)] && $::env(LAYOUT_IN) ne ""} {
    set previous [file join [file dirname $::env(LAYOUT_IN)] spares.tsv]
  }
  if {[info exists ::spares_inserted] && $::spares_inserted} {
    set previous ""
  } elseif {$previous ne "" && [file exists $previous]} {
    set handle [open $previous]
    foreach line [split [read $handle] "\n"] {
      if {$line ne "" && ![string match #* $line]} {
        dict set before [lindex $line 0] [lrange $line 1 end]
      }
    }
    close $handle
  } elseif {[dict size $current] > 0} {
    error "spare check: this stage holds [dict size $current] spares, but the stage before it wrote no list ($previous)"
  }

  set removed {}
  set resized {}
  set moved {}
  dict for {name fields} $before {
    if {![dict exists $current $name]} {
      lappend removed $name
    } elseif {[lindex $fields 0] ne [lindex [dict get $current $name] 0]} {
      lappend resized $name
    } elseif {$fields ne [dict get $current $name]} {
      lappend moved $name
    }
  }
  set added [expr {[dict size $before] > 0 ? [dict size $current] - [dict size $before] + [llength $removed] : 0}]

  set figures [open $directory/spares.txt w]
  puts $figures "spares [dict size $current]"
  puts $figures "spares_used $used"
  puts $figures "spares_removed [llength $removed]"
  puts $figures "spares_resized [llength $resized]"
  puts $figures "spares_moved [llength $moved]"
  puts $figures "spares_added $added"
  close $figures
  puts "spare check: [dict size $current] spares, $used used, [llength $removed] removed,\
    [llength $resized] resized, [llength $moved] moved, $added added"
  if {[llength $removed] + [llength $resized] + [llength $moved] + $added > 0} {
    error "spare check: spares changed against the stage before: removed [lrange $removed 0 4],\
      resized [lrange $resized 0 4], moved [lrange $moved 0 4], $added added"
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instance names as written in the netlist, without the escapes of the database
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc scan_twin {master_name} {
  if {[dict exists $::scan_twins $master_name]} {
    return [dict get $::scan_twins $master_name]
  }
  return ""
}

proc is_scan_flop {master_name} {
  return [expr {$master_name in [dict values $::scan_twins]}]
}

proc is_reset_synchronizer {inst} {
  return [string match *reset_sync* [plain_name $inst]]
}

proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

# Spines west to east as {left right gap_bottom gap_top}: the x range of the
# 256x128 columns and the gap between the 256x64 and 256x128 macros
proc spine_bands {} {
  set bands {}
  set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [find_macros fakeram_256x128 *]]
  set gap_bottom 0
  foreach inst [find_macros fakeram_256x64 *lane*] {
    set gap_bottom [expr {max($gap_bottom, [microns [[$inst getBBox] yMax]])}]
  }
  foreach inst $by_x {
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set right [microns [$box xMax]]
    set gap_top [microns [$box yMin]]
    if {[llength $bands] > 0 && $left - [lindex $bands end 1] < 1.0} {
      lset bands end 1 $right
    } else {
      lappend bands [list $left $right $gap_bottom $gap_top]
    }
  }
  return $bands
}

# Clock port behind a register's clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set upstream ""
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      set pin [[$input getMTerm] getName]
      if {$pin in {A CLK}} {
        set upstream $input
        break
      }
    }
    if {$upstream eq ""} {
      return ""
    }
    set net [$upstream getNet]
  }
  return ""
}
