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

# Scan flops by clock
#
# Flops behind a clock gate count with the gate's clock. A flop with no clock
# port behind it, or a reset synchronizer among the scan flops, stops the stage.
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
  lappend domain_flops($clock) [concat [list $inst] [flop_center $inst]]
}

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

# Core chains
#
# Sixteen strips of equal flop count from north to south. Each chain runs
# east through the upper half of its strip and back west through the lower
# half, so it starts and ends near its ports on the west edge.
set chains {}
set strips [lreverse [split_even $domain_flops(clk_core) 16 2]]
set index 0
foreach strip $strips {
  set halves [split_even $strip 2 2]
  set order [concat [lsort -real -increasing -index 1 [lindex $halves 1]] \
    [lsort -real -decreasing -index 1 [lindex $halves 0]]]
  lappend chains [list clk_core "scan_in_core\[$index\]" "scan_out_core\[$index\]" $order]
  incr index
}

# Host chains
#
# The host flops sit in the two spine gaps, one chain a gap, in rows from
# north to south that alternate in direction.
set index 0
foreach gap [split_even $domain_flops(clk_host) 2 1] {
  set order {}
  set rows [lreverse [split_even $gap [expr {max(1, [llength $gap] / 24)}] 2]]
  set row_index 0
  foreach row $rows {
    if {$row_index % 2 == 0} {
      set order [concat $order [lsort -real -increasing -index 1 $row]]
    } else {
      set order [concat $order [lsort -real -decreasing -index 1 $row]]
    }
    incr row_index
  }
  lappend chains [list clk_host "scan_in_host\[$index\]" "scan_out_host\[$index\]" $order]
  incr index
}

# Wiring
#
# SI of the first flop takes the scan input, each later SI the QN of the flop
# before it, and the last QN drives the scan output in place of the tie-off
# that the RTL gave it.
set chain_file [open [env_value LAYOUT_CHAINS] w]
puts $chain_file "# scan chains by location; every scan flop has only QN, so each stage inverts"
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
  foreach entry $flops {
    puts $chain_file [plain_name [lindex $entry 0]]
  }
  puts "scan stitch: chain $chain_number $clock $scan_in -> $scan_out, [llength $flops] flops"
  incr chain_number
}
close $chain_file
