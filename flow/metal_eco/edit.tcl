# Metal-only ECO: the spares' connections changed in the start database
source [file join [file dirname [info script]] .. layout_setup.tcl]

read_db [env_value LAYOUT_IN]
set block [ord::get_db_block]
set out [env_value LAYOUT_OUT]
file mkdir $out

# Start state
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
set marks [open $out/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $marks [list inst [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $marks [list net [$net getName]]
  }
}
close $marks

# Connections
#
# Each change names the net that the pin must be on before it, so a patch
# written for another database stops here.
set touched [dict create]
set changed 0

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "edit: no net $name"
  }
  return $net
}

proc meco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "edit: net $name exists already"
  }
  odb::dbNet_create $::block $name
  dict set ::touched $name 1
}

proc meco_connect {inst_name pin old new} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "edit: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "edit: $inst_name has no pin $pin"
  }
  set now [$iterm getNet]
  set now_name [expr {$now eq "NULL" ? "-" : [$now getName]}]
  if {$now_name ne $old} {
    error "edit: $inst_name/$pin is on $now_name, not on $old"
  }

  # Spares, their tie nets and port buffers are dont_touch, and stay so once
  # the pin has moved.
  set target [net_named $new]
  set held [list $inst [$inst isDoNotTouch] $target [$target isDoNotTouch]]
  if {$now ne "NULL"} {
    lappend held $now [$now isDoNotTouch]
  }
  foreach {object mark} $held {
    $object setDoNotTouch 0
  }
  if {$now ne "NULL"} {
    $iterm disconnect
    dict set ::touched $old 1
  }
  $iterm connect $target
  foreach {object mark} $held {
    $object setDoNotTouch $mark
  }
  dict set ::touched $new 1
  incr ::changed
}

proc meco_port {port pin old new} {
  set bterm [$::block findBTerm $pin]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getName] ne $old} {
    error "edit: port $pin is not on $old"
  }
  set target [net_named $new]
  set held [list $target [$target isDoNotTouch] [$bterm getNet] [[$bterm getNet] isDoNotTouch]]
  foreach {object mark} $held {
    $object setDoNotTouch 0
  }
  $bterm connect $target
  foreach {object mark} $held {
    $object setDoNotTouch $mark
  }
  dict set ::touched $old 1
  dict set ::touched $new 1
  incr ::changed
}

source [env_value MECO_EDIT]
puts "edit: $changed connections changed, [dict size $touched] nets touched"

# Cells stay exactly as they were.
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  error "edit: [llength [$block getInsts]] cells, the start has [dict size $start_cells]"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    error "edit: cell $name differs from the start"
  }
}

# Touched nets lose their wires, which the scratch session routes again.
set list [open $out/touched.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [net_named $name]
  if {[$net isSpecial]} {
    error "edit: special net $name is touched"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $list $name
}
close $list
write_def $out/patched.def
