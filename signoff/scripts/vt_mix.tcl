# Vt mix of the standard cells of a netlist

proc env_value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "vt mix: $name is not set"
  }
  return $::env($name)
}

proc fail {message} {
  puts "VT MIX FAIL: $message"
  exit 1
}

set tech_file [env_value VT_TECH]
set netlist [env_value VT_NETLIST]
set slvt_limit [env_value VT_SLVT_MAX_PCT]
foreach file [list $tech_file $netlist] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

source $tech_file
foreach lef $tech(lef) {
  read_lef $lef
}
read_verilog $netlist
link_design cyanite_rre
set block [ord::get_db_block]

# Count by flavour
#
# Macros and the cells without logic (taps, fillers and decaps, which come in
# every Vt) are left out, which gives SLVT its largest share.
array set count {L 0 R 0 SL 0}
set macros 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    fail "cannot tell the Vt of $name ([string map {\\ ""} [$inst getName]])"
  }
  incr count($flavour)
}
set cells [expr {$count(L) + $count(R) + $count(SL)}]
if {$cells == 0} {
  fail "no standard cells in $netlist"
}

puts "vt mix: $netlist, $cells standard cells ($left_out taps, fillers and decaps and $macros macros left out)"
foreach {flavour label} {L LVT R RVT SL SLVT} {
  puts [format "vt mix: %-4s %6d cells %6.2f%%" $label $count($flavour) [expr {100.0 * $count($flavour) / $cells}]]
}
set slvt [expr {100.0 * $count(SL) / $cells}]
if {$slvt > $slvt_limit} {
  fail [format "SLVT is %.2f%% of the standard cells, above the limit of %s%%" $slvt $slvt_limit]
}
puts [format "VT MIX PASS: SLVT %.2f%% of the standard cells, limit %s%%" $slvt $slvt_limit]
exit 0
