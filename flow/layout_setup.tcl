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
  write_db $directory/$::design.odb
  write_def $directory/$::design.def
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
