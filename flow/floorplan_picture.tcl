# Placed instances of a DEF, one line each, for the floorplan picture

source $::env(LAYOUT_TECH)
foreach lef $tech(lef) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_TABLE) w]
set die [$block getDieArea]
puts $out [join [list die - - 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]] "\t"]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set kind physical
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out [join [list $kind [string map {\\ {}} [$inst getName]] [$master getName] \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]] "\t"]
}
close $out
