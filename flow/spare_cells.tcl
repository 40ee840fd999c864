# Spare cells, sourced by the global placement stage after its first placement

set block [ord::get_db_block]
set db [ord::get_db]
set out [env_value LAYOUT_OUT]

# Rows, fixed boxes and placed cells for the planner
set table [open $out/spare_rows.tsv w]
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] x y
  puts $table "[$row getName] $x $y [$row getSpacing] [$row getSiteCount] [$site getHeight] [$row getOrient]"
}
close $table

# Fixed boxes (macros, fences, blockages and spares already placed) and the
# placed cells, for the planner
proc write_spare_tables {out suffix} {
  set block [ord::get_db_block]
  set table [open $out/spare_fixed$suffix.tsv w]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
      set box [$inst getBBox]
      puts $table "fixed [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      puts $table "host_fence [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $table "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  close $table

  set table [open $out/spare_cells$suffix.tsv w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set kind logic
    set clock none
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set kind register
      set clock [clock_source [$inst findITerm CLK]]
    }
    puts $table "[$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [format %.4f [master_area $master]] $kind $clock"
  }
  close $table
}
write_spare_tables $out ""

# Spare masters and their widths
set spare_masters {SDFHx1 AO22x1 XOR2x1 XNOR2x1 NAND3x1 NOR3x1 AOI22x1 OAI22x1 AOI21x1 OAI21x1
  NAND2x1 NOR2x1 AND2x2 OR2x2 BUFx2 INVx2 INVx1 TIELOx1 TIEHIx1}
set table [open $out/spare_cells.tsv.masters w]
foreach name $spare_masters {
  set master [$db findMaster ${name}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "spare cells: no master ${name}_ASAP7_75t_L"
  }
  puts $table "[$master getName] [$master getWidth]"
}
close $table

# The planner's clusters: 64 in the core domain, more where a register would
# lie beyond 22.5 um of one, and two beside each host fence. The last quarter
# of the 30 um reach is left for legalization and repair. The timed placement
# then moves registers, up to 29 um at six lanes, so the stage adds clusters
# once more after it (flow/spare_top_up.tcl). The six-lane derivative also
# keeps its cluster centres off the macros.
set plan_options {--reach-share 0.75}
if {[info exists ::env(LAYOUT_LANES)] && $::env(LAYOUT_LANES) != 4} {
  lappend plan_options --centres-off-macros
}
exec $::env(LAYOUT_PYTHON) [file join [file dirname [info script]] spare_plan.py] \
  --rows $out/spare_rows.tsv --fixed $out/spare_fixed.tsv --cells $out/spare_cells.tsv \
  --dbu [$block getDbUnitsPerMicron] --core-clusters 64 --reach-um 30 {*}$plan_options --out $out/spare_plan.tsv >@ stdout

# Spares, fixed where the planner put them
#
# Gate inputs and flop D pins go to the cluster's TIELO net, and gate outputs
# stay open. Flops hang on their domain's clock from the start and join the
# scan chains, so using one needs no new tree and costs no coverage. The
# flops are left free of dont_touch, which would stop the tree builder.
# Returns the flops.
proc insert_spare_plan {file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  set plan [open $file]
  set spares {}
  foreach line [split [read $plan] "\n"] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    lassign $line name master_name x y orient clock cluster
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend spares [list $inst $clock $cluster]
  }
  close $plan

  foreach entry $spares {
    lassign $entry inst clock cluster
    if {[[$inst getMaster] getName] eq "TIELOx1_ASAP7_75t_L"} {
      set net [odb::dbNet_create $block spare_${cluster}_lo]
      [$inst findITerm L] connect $net
      set tie_net($cluster) $net
    }
  }

  set flops {}
  foreach entry $spares {
    lassign $entry inst clock cluster
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      $inst setDoNotTouch 1
      continue
    }
    if {[is_scan_flop $master]} {
      [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm D] connect $tie_net($cluster)
      lappend flops $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net($cluster)
      }
    }
    $inst setDoNotTouch 1
  }

  foreach cluster [array names tie_net] {
    $tie_net($cluster) setDoNotTouch 1
  }

  # The floorplan's supply connections reach only the cells of that time.
  global_connect
  puts "spare cells: [llength $spares] placed in [array size tie_net] clusters"
  return $flops
}
insert_spare_plan $out/spare_plan.tsv

set ::spares_inserted 1
