# Spare clusters added after the timed placement, sourced by the global placement stage
#
# The first plan keeps every core register within 22.5 um of a cluster on the
# first placement, but the timed placement moved registers up to 29 um after
# it. Clusters are added where a register now lies beyond 22.5 um.

set block [ord::get_db_block]
set out [env_value LAYOUT_OUT]

write_spare_tables $out _timed
file copy -force $out/spare_cells.tsv.masters $out/spare_cells_timed.tsv.masters
exec $::env(LAYOUT_PYTHON) [file join [file dirname [info script]] spare_plan.py] \
  --rows $out/spare_rows.tsv --fixed $out/spare_fixed_timed.tsv --cells $out/spare_cells_timed.tsv \
  --dbu [$block getDbUnitsPerMicron] --core-clusters 64 --reach-um 30 {*}$plan_options \
  --existing $out/spare_plan.tsv --out $out/spare_plan_added.tsv >@ stdout
set added_flops [insert_spare_plan $out/spare_plan_added.tsv]

# The timed placement has given scan_en its buffer tree, so each added flop
# takes the scan-enable net of the nearest scan flop, a leaf of that tree.
set leaves {}
foreach inst [$block getInsts] {
  set scan_enable [$inst findITerm SE]
  if {$scan_enable ne "NULL" && [$scan_enable getNet] ne "NULL" && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y [$scan_enable getNet]]
  }
}
foreach flop $added_flops {
  lassign [$flop getLocation] x y
  set best ""
  foreach leaf $leaves {
    set step [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
    if {$best eq "" || $step < [lindex $best 0]} {
      set best [list $step [lindex $leaf 2]]
    }
  }
  [$flop findITerm SE] disconnect
  [$flop findITerm SE] connect [lindex $best 1]
}
puts "spare top-up: [llength $added_flops] added flops on the scan-enable tree's nearest leaves"

# The chains are stitched again on the timed placement, so that the added
# flops join them and the chains keep lengths within one flop of each other.
set ::restitch 1
source [file join [file dirname [info script]] scan_stitch.tcl]
