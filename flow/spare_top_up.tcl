# Spare clusters added after the timed placement, sourced by the global placement stage
#
# The first plan keeps every core register within 22.5 um of a cluster on the
# first placement, but the timed placement moved registers up to 29 um after
# it. Clusters are added where a register now lies beyond 22.5 um, and each
# new spare flop takes the clock net of the nearest chained flop of its
# domain and follows that flop in its chain.

set block [ord::get_db_block]
set out [env_value LAYOUT_OUT]

write_spare_tables $out _timed
file copy -force $out/spare_cells.tsv.masters $out/spare_cells_timed.tsv.masters
exec $::env(LAYOUT_PYTHON) [file join [file dirname [info script]] spare_plan.py] \
  --rows $out/spare_rows.tsv --fixed $out/spare_fixed_timed.tsv --cells $out/spare_cells_timed.tsv \
  --dbu [$block getDbUnitsPerMicron] --core-clusters 64 --reach-um 30 {*}$plan_options \
  --existing $out/spare_plan.tsv --out $out/spare_plan_added.tsv >@ stdout
set added_flops [insert_spare_plan $out/spare_plan_added.tsv]

# Chains as stitched, flop names from the scan-in side
set chain_file [env_value LAYOUT_CHAINS]
set handle [open $chain_file]
set header {}
set chains {}
foreach line [split [string trimright [read $handle] "\n"] "\n"] {
  if {[string match #* $line]} {
    lappend header $line
  } elseif {[lindex $line 0] eq "chain"} {
    lappend chains [list [lrange $line 1 4] {}]
  } else {
    lset chains end 1 [concat [lindex $chains end 1] [list $line]]
  }
}
close $handle

set by_name [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set by_name [plain_name $inst] $inst
  }
}

# Each new flop after its nearest chained flop of the same clock
foreach spare $added_flops {
  set clock_net [[$spare findITerm CLK] getNet]
  lassign [flop_center $spare] x y
  set best ""
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lassign [lindex $chains $chain] head flops
    if {[[$block findBTerm [lindex $head 1]] getNet] ne $clock_net} {
      continue
    }
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set name [lindex $flops $index]
      if {[string match spare_* $name]} {
        continue
      }
      lassign [flop_center [dict get $by_name $name]] fx fy
      set step [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $step < [lindex $best 0]} {
        set best [list $step $chain $index]
      }
    }
  }
  if {$best eq ""} {
    error "spare top-up: spare flop [$spare getName] has no chained flop of its clock to follow"
  }
  lassign $best step chain index
  lassign [lindex $chains $chain] head flops
  set leader [dict get $by_name [lindex $flops $index]]
  [$spare findITerm CLK] disconnect
  [$spare findITerm CLK] connect [[$leader findITerm CLK] getNet]

  # The timed placement can buffer a scan link, so the spare takes the net
  # at the next stage's scan input, whatever drives it.
  if {$index == [llength $flops] - 1} {
    set follower [$block findBTerm [lindex $head 3]]
  } else {
    set follower [[dict get $by_name [lindex $flops [expr {$index + 1}]]] findITerm SI]
  }
  set link [$follower getNet]
  if {$link eq "NULL"} {
    error "spare top-up: the stage after [$leader getName] in chain [lindex $head 0] has no scan input net"
  }
  $follower disconnect
  [$spare findITerm SI] connect $link
  $follower connect [output_net $spare QN]
  lset chains $chain 1 [linsert $flops [expr {$index + 1}] [plain_name $spare]]
  puts [format "spare top-up: %s follows %s in chain %s, %.1f um" [$spare getName] [$leader getName] [lindex $head 0] $step]
}

set handle [open $chain_file w]
puts $handle [join $header "\n"]
foreach entry $chains {
  lassign $entry head flops
  puts $handle "chain [join $head] [llength $flops]"
  puts $handle [join $flops "\n"]
}
close $handle
puts "spare top-up: [llength $added_flops] spare flops added to the chains"
