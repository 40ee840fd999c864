# Scan stitch by location, sourced by the global placement stage

set block [ord::get_db_block]

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes a net's driver once nothing reads the net, then the same upstream
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    if {[[$driver getMaster] isSequential]} {
      return
    }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Clock gate in front of a flop, or "" where the clock reaches it ungated
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [plain_name $driver]
    }
    set upstream "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set upstream [$input getNet]
      }
    }
    set net $upstream
  }
  return ""
}

# Scan flops by clock
#
# Flops behind a clock gate count with the gate's clock. A flop with no clock
# port behind it, or a reset synchronizer among the scan flops, stops the stage.
# Each entry is {flop x y group}, where the group is the clock gate in front
# of the flop, or the clock itself for ungated flops.
set domain_flops(clk_core) {}
set domain_flops(clk_host) {}
foreach inst [$block getInsts] {
  if {![is_scan_flop [[$inst getMaster] getName]]} {
    continue
  }
  if {[is_reset_synchronizer $inst]} {
    error "scan stitch: reset synchronizer [plain_name $inst] is a scan flop"
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![info exists domain_flops($clock)]} {
    error "scan stitch: [plain_name $inst] has no known clock (found '$clock')"
  }
  set gate [clock_gate $inst]
  if {$gate eq ""} {
    set gate $clock
  }
  lappend domain_flops($clock) [concat [list $inst] [flop_center $inst] [list $gate]]
}

# Spare flops
#
# Each spare flop takes the clock net of the nearest flop of its domain, the
# gated net where that flop sits behind a clock gate, and joins that flop's
# chain group. The tree then reaches it as a leaf of the same branch, so the
# spares stay off the clock root, and the chain meets no extra crossing
# between branches. Its QN drives a short scan wire, which stays a load once
# the flop is used. A used spare that needs another branch has its clock pin
# moved by the metal-only ECO.
set moved_spares 0
set gated_spares 0
set spare_steps {}
foreach clock {clk_core clk_host} {
  set regular {}
  foreach entry $domain_flops($clock) {
    if {![string match spare_* [[lindex $entry 0] getName]]} {
      lappend regular $entry
    }
  }
  set flops {}
  foreach entry $domain_flops($clock) {
    if {[string match spare_* [[lindex $entry 0] getName]]} {
      set nearest ""
      set nearest_distance ""
      foreach other $regular {
        set step [expr {abs([lindex $other 1] - [lindex $entry 1]) + abs([lindex $other 2] - [lindex $entry 2])}]
        if {$nearest_distance eq "" || $step < $nearest_distance} {
          set nearest $other
          set nearest_distance $step
        }
      }
      if {$nearest eq ""} {
        error "scan stitch: spare flop [plain_name [lindex $entry 0]] has no flop of $clock to join"
      }
      set clock_pin [[lindex $entry 0] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [[[lindex $nearest 0] findITerm CLK] getNet]
      lset entry 3 [lindex $nearest 3]
      if {[lindex $nearest 3] ne $clock} {
        incr gated_spares
      }
      lappend spare_steps $nearest_distance
      incr moved_spares
    }
    lappend flops $entry
  }
  set domain_flops($clock) $flops
}
set spare_steps [lsort -real $spare_steps]
puts "scan stitch: $moved_spares spare flops take the clock net and group of their nearest flop,\
  $gated_spares of them behind a clock gate, farthest [format %.1f [lindex $spare_steps end]] um"

# Split into near-equal groups along one axis
proc split_even {flops count axis} {
  set sorted [lsort -real -index $axis $flops]
  set groups {}
  set total [llength $sorted]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend groups [lrange $sorted $first $last]
  }
  return $groups
}

proc centroid {flops} {
  set x 0.0
  set y 0.0
  foreach entry $flops {
    set x [expr {$x + [lindex $entry 1]}]
    set y [expr {$y + [lindex $entry 2]}]
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

# Flops split by clock group
proc by_group {flops} {
  set groups [dict create]
  foreach entry $flops {
    dict lappend groups [lindex $entry 3] $entry
  }
  return [dict values $groups]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Order inside a group
#
# The path starts at the flop nearest the end of the chain so far and goes on
# to the nearest flop left. A stretch of it is then reversed wherever that
# shortens the path (2-opt), until no reversal helps. Lengths are Manhattan.
proc group_path {flops from} {
  set order {}
  set at $from
  while {[llength $flops] > 0} {
    set nearest 0
    set nearest_distance ""
    set index 0
    foreach entry $flops {
      set step [distance $at [lrange $entry 1 2]]
      if {$nearest_distance eq "" || $step < $nearest_distance} {
        set nearest $index
        set nearest_distance $step
      }
      incr index
    }
    set entry [lindex $flops $nearest]
    lappend order $entry
    set flops [lreplace $flops $nearest $nearest]
    set at [lrange $entry 1 2]
  }

  # Point 0 is where the path comes from and stays in place.
  set points [concat [list $from] [lmap entry $order {lrange $entry 1 2}]]
  set last [llength $order]
  set slots [list -1]
  for {set slot 0} {$slot < $last} {incr slot} {
    lappend slots $slot
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set shorter 0
    for {set i 1} {$i < $last} {incr i} {
      set before [lindex $points [expr {$i - 1}]]
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set gain [expr {[distance $before [lindex $points $i]] - [distance $before [lindex $points $j]]}]
        if {$j < $last} {
          set after [lindex $points [expr {$j + 1}]]
          set gain [expr {$gain + [distance [lindex $points $j] $after] - [distance [lindex $points $i] $after]}]
        }
        if {$gain > 1e-6} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set slots [lreplace $slots $i $j {*}[lreverse [lrange $slots $i $j]]]
          set shorter 1
        }
      }
    }
    if {!$shorter} {
      break
    }
  }
  return [lmap slot [lrange $slots 1 end] {lindex $order $slot}]
}

# Groups in the given order, each from the end of the last
proc stitch_order {groups from} {
  set order {}
  foreach group $groups {
    set part [group_path $group $from]
    lappend order {*}$part
    set from [lrange [lindex $part end] 1 2]
  }
  return $order
}

proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  lassign [$bterm getFirstPinLocation] placed x y
  if {!$placed} {
    error "scan stitch: port $name has no pin"
  }
  return [list [microns $x] [microns $y]]
}

# Core chains
#
# Flops behind one clock gate stay together, since a chain that passes from
# one gate's branch to another's gets hold buffers wherever the two branches'
# latencies differ. The groups are taken from north to south by their centroid
# and dealt into sixteen chains of equal flop count. A group that does not fit
# into what is left of a chain is cut by y, its northern part going to that
# chain and the rest to the next, which adds no crossing. Each chain
# runs east through the groups north of its mean and back west through the
# rest, so it starts and ends near its ports on the west edge.
set core_chains 16
set pending {}
foreach group [by_group $domain_flops(clk_core)] {
  lappend pending [list [lindex [centroid $group] 1] $group]
}
set pending [lmap item [lsort -real -decreasing -index 0 $pending] {lindex $item 1}]
set total [llength $domain_flops(clk_core)]

set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
  set need [expr {($index + 1) * $total / $core_chains - $index * $total / $core_chains}]
  set chain_groups {}
  while {$need > 0} {
    if {[llength $pending] == 0} {
      error "scan stitch: core flops ran out at chain $index"
    }
    set group [lindex $pending 0]
    if {[llength $group] <= $need} {
      lappend chain_groups $group
      set pending [lrange $pending 1 end]
      incr need -[llength $group]
    } else {
      set group [lsort -real -decreasing -index 2 $group]
      lappend chain_groups [lrange $group 0 [expr {$need - 1}]]
      lset pending 0 [lrange $group $need end]
      set need 0
    }
  }

  set all [concat {*}$chain_groups]
  set middle [lindex [centroid $all] 1]
  set outward {}
  set homeward {}
  foreach group $chain_groups {
    lassign [centroid $group] x y
    if {$y >= $middle} {
      lappend outward [list $x $group]
    } else {
      lappend homeward [list $x $group]
    }
  }
  set groups [concat [lmap item [lsort -real -increasing -index 0 $outward] {lindex $item 1}] \
    [lmap item [lsort -real -decreasing -index 0 $homeward] {lindex $item 1}]]
  set scan_in "scan_in_core\[$index\]"
  lappend chains [list clk_core $scan_in "scan_out_core\[$index\]" \
    [stitch_order $groups [port_location $scan_in]]]
}

# Host chains
#
# The host flops sit in the two spine gaps, one chain a gap. In each gap the
# ungated sideband flops and the gated data flops form one run each.
set index 0
foreach gap [split_even $domain_flops(clk_host) 2 1] {
  set groups {}
  foreach group [by_group $gap] {
    lappend groups [list [lindex [centroid $group] 0] $group]
  }
  set groups [lmap item [lsort -real -increasing -index 0 $groups] {lindex $item 1}]
  set scan_in "scan_in_host\[$index\]"
  lappend chains [list clk_host $scan_in "scan_out_host\[$index\]" \
    [stitch_order $groups [port_location $scan_in]]]
  incr index
}

# Wiring
#
# SI of the first flop takes the scan input, each later SI the QN of the flop
# before it, and the last QN drives the scan output in place of the tie-off
# that the RTL gave it.
# Stitched again after the spare top-up, every scan input leaves its old
# link first, and a buffer that the timed placement put on a link goes with
# the link once nothing reads it.
set old_links {}
if {[info exists ::restitch] && $::restitch} {
  foreach chain $chains {
    foreach entry [lindex $chain 3] {
      set scan_input [[lindex $entry 0] findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        lappend old_links [$scan_input getNet]
        $scan_input disconnect
      }
    }
  }
}

set chain_file [open [env_value LAYOUT_CHAINS] w]
puts $chain_file "# scan chains by clock gate group, by location within a group; every scan flop has only QN, so each stage inverts"
puts $chain_file "# chain NAME CLOCK SCAN_IN SCAN_OUT LENGTH, then one flop a line from the scan-in side"
set chain_number 0
foreach chain $chains {
  lassign $chain clock scan_in scan_out flops
  set previous [port_net $scan_in]
  foreach entry $flops {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  set out_port [$block findBTerm $scan_out]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    remove_dead_driver $old_net
  }
  $out_port connect $previous

  puts $chain_file "chain $chain_number $clock $scan_in $scan_out [llength $flops]"
  set runs 0
  set group ""
  set length 0.0
  set at [port_location $scan_in]
  foreach entry $flops {
    puts $chain_file [plain_name [lindex $entry 0]]
    if {[lindex $entry 3] ne $group} {
      incr runs
      set group [lindex $entry 3]
    }
    set length [expr {$length + [distance $at [lrange $entry 1 2]]}]
    set at [lrange $entry 1 2]
  }
  set length [expr {$length + [distance $at [port_location $scan_out]]}]
  puts [format "scan stitch: chain %d %s %s -> %s, %d flops in %d clock group runs, %.0f um" \
    $chain_number $clock $scan_in $scan_out [llength $flops] $runs $length]
  incr chain_number
}
close $chain_file

set cells_before [llength [$block getInsts]]
foreach net [lsort -unique $old_links] {
  remove_dead_driver $net
}
if {[llength $old_links] > 0} {
  puts "scan stitch: [expr {$cells_before - [llength [$block getInsts]]}] buffers of the old links removed"
}
