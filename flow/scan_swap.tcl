# Scan swap stage
source [file join [file dirname [info script]] layout_setup.tcl]

open_stage [env_value LAYOUT_IN]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_en"
}

# Flops to swap
#
# A twin has two more pins than the flop, so the database cannot swap the
# master in place. The flop is rebuilt under its own name, with its pins on
# the same nets. Any other register cell has no scan twin in the kit and
# stops the stage. SI stays open until the chains are stitched after the first
# global placement.
set swapped 0
set kept {}
set no_twin {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[is_reset_synchronizer $inst]} {
    lappend kept [plain_name $inst]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    lappend no_twin "[plain_name $inst] ([$master getName])"
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $no_twin] > 0} {
  error "scan swap: [llength $no_twin] registers have no scan twin, such as [lrange $no_twin 0 4]"
}
if {$swapped == 0} {
  error "scan swap: no flop was swapped"
}
puts "scan swap: $swapped flops swapped, [llength $kept] reset synchronizer flops kept: $kept"

save_stage [env_value LAYOUT_OUT]
