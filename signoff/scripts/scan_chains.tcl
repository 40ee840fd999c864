# Chain file against a netlist's scan flops, and the chain lengths for the shift bench

proc env_value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "scan chains: $name is not set"
  }
  return $::env($name)
}

proc fail {message} {
  puts "SCAN CHAINS FAIL: $message"
  exit 1
}

set tech_file [env_value SCAN_TECH]
set netlist [env_value SCAN_NETLIST]
set chain_file [env_value SCAN_CHAINS]
set include_file [env_value SCAN_INCLUDE]
foreach file [list $tech_file $netlist $chain_file] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# Netlist
source $tech_file
foreach lef $tech(lef) {
  read_lef $lef
}
read_verilog $netlist
link_design cyanite_rre
set block [ord::get_db_block]

# Scan flops with their output polarity. The kit's scan flops drive only QN,
# so each stage inverts what it shifts on.
set scan_flops [dict create]
set checked_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![string match SDF* $master_name]} {
    continue
  }
  if {![dict exists $checked_masters $master_name]} {
    set outputs {}
    foreach term [$master getMTerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        lappend outputs [$term getName]
      }
    }
    if {$outputs ne "QN"} {
      fail "$master_name drives [join $outputs {, }], so the polarity of its stage is unknown"
    }
    dict set checked_masters $master_name ""
  }
  dict set scan_flops [string map {\\ ""} [$inst getName]] ""
}

# Chain file
#
# Header lines name a chain, every other line is one flop, and comments
# start with a hash. Anything else is a parse failure.
set expected_ports {}
for {set index 0} {$index < 16} {incr index} {
  lappend expected_ports [list clk_core "scan_in_core\[$index\]" "scan_out_core\[$index\]"]
}
for {set index 0} {$index < 2} {incr index} {
  lappend expected_ports [list clk_host "scan_in_host\[$index\]" "scan_out_host\[$index\]"]
}

set chains {}
set seen [dict create]
set handle [open $chain_file]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "chain"} {
    if {[llength $words] != 6 || ![string is integer -strict [lindex $words 5]]} {
      fail "line $line_number: cannot read the chain header '$line'"
    }
    lappend chains [list {*}[lrange $words 1 end] 0]
    continue
  }
  if {[llength $words] != 1 || [llength $chains] == 0} {
    fail "line $line_number: cannot read '$line'"
  }
  set flop [lindex $words 0]
  if {![dict exists $scan_flops $flop]} {
    fail "line $line_number: $flop is no scan flop of the netlist"
  }
  if {[dict exists $seen $flop]} {
    fail "line $line_number: $flop is on a chain twice"
  }
  dict set seen $flop ""
  lset chains end 5 [expr {[lindex $chains end 5] + 1}]
}
close $handle

# Chains against the ports and the netlist
if {[llength $chains] != [llength $expected_ports]} {
  fail "[llength $chains] chains in $chain_file, expected [llength $expected_ports]"
}
foreach chain $chains expected $expected_ports {
  lassign $chain name clock scan_in scan_out length listed
  if {[list $clock $scan_in $scan_out] ne $expected} {
    fail "chain $name runs on $clock from $scan_in to $scan_out, expected [join $expected { }]"
  }
  if {$length != $listed} {
    fail "chain $name gives a length of $length but lists $listed flops"
  }
  if {$length < 1} {
    fail "chain $name is empty"
  }
}
set unchained [expr {[dict size $scan_flops] - [dict size $seen]}]
if {$unchained != 0} {
  fail "$unchained scan flops of the netlist are on no chain"
}

# Bench parameters
set core_lengths {}
set host_lengths {}
foreach chain $chains {
  if {[lindex $chain 1] eq "clk_core"} {
    lappend core_lengths [lindex $chain 4]
  } else {
    lappend host_lengths [lindex $chain 4]
  }
}
set out [open $include_file w]
puts $out "// Written by signoff/scripts/scan_chains.tcl from $chain_file"
puts $out "localparam int CORE_CHAINS = [llength $core_lengths];"
puts $out "localparam int HOST_CHAINS = [llength $host_lengths];"
puts $out "localparam int CORE_LENGTH \[CORE_CHAINS\] = '{[join $core_lengths {, }]};"
puts $out "localparam int HOST_LENGTH \[HOST_CHAINS\] = '{[join $host_lengths {, }]};"
puts $out "// every stage drives QN, so a chain inverts once a flop"
puts $out "localparam int CORE_INVERSIONS \[CORE_CHAINS\] = CORE_LENGTH;"
puts $out "localparam int HOST_INVERSIONS \[HOST_CHAINS\] = HOST_LENGTH;"
close $out

puts "scan chains: [llength $core_lengths] core and [llength $host_lengths] host chains hold all [dict size $scan_flops] scan flops of $netlist"
puts "scan chains: core lengths [join $core_lengths { }], host lengths [join $host_lengths { }]"
exit 0
