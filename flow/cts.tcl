# Clock tree, timing repair at both corners and detailed placement
source [file join [file dirname [info script]] backend_setup.tcl]

open_corners [env_value LAYOUT_IN]
read_constraints
set block [ord::get_db_block]
set out [env_value LAYOUT_OUT]
file mkdir $out
set cells_before [llength [$block getInsts]]

# Port buffers
#
# Sign-off wants a buffer between each switching port and its logic. Every
# port whose net reaches another kind of cell gets one, placed among the
# cells of its net. Placed at the port, the host bus buffers were pushed off
# the spines by the legalizer and their wires crowded the north edge. The
# buffers are kept through the repairs, which would take out any that cost
# time.
set port_buffer $tech(port_buffer)
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net isSpecial] || $name in {clk_core clk_host}} {
    continue
  }
  set bare 0
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  if {!$bare} {
    continue
  }
  set count [llength [$net getITerms]]
  set location [list [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]]
  if {[$bterm getIoType] eq "INPUT"} {
    lappend port_buffers [insert_buffer -net [get_nets -of_objects [get_ports $name]] -location $location \
      -buffer_cell $port_buffer -buffer_name port_input -net_name port_input]
  } else {
    lappend port_buffers [insert_buffer -load_pins [get_ports $name] -location $location \
      -buffer_cell $port_buffer -buffer_name port_output -net_name port_output]
  }
}
if {[llength $port_buffers] > 0} {
  set_dont_touch $port_buffers
  detailed_placement
}
puts "cts: [llength $port_buffers] ports got a buffer"

# Tree
#
# Skew is bounded because sign-off holds the registers at the ports close to
# the mean arrival, and the tree builder would otherwise spend skew on data
# paths. The slew aim at the slow corner keeps the typical corner inside its
# 60 ps limit at the clock pins.
set clock_buffers $tech(clock_buffers)
set tree_slew 55
set tree_skew 40
clock_tree_synthesis -root_buf $tech(clock_root_buffer) -buf_list $clock_buffers -apply_ndr half \
  {*}[clock_tree_limits $tree_slew $tree_skew]
report_cts -out_file $out/cts.rpt

# A clock of a few registers can be left without a tree, which sign-off
# refuses, so a clock port that still drives registers gets a buffer.
foreach port {clk_core clk_host} {
  set net [[$block findBTerm $port] getNet]
  if {[llength [$net getITerms]] > 1} {
    insert_buffer -net [$net getName] -buffer_cell $tech(clock_port_buffer) \
      -buffer_name ${port}_root -net_name ${port}_root
    puts "cts: $port drove [llength [$net getITerms]] pins and got a buffer"
  }
}

# SRAM leaf buffers
#
# The tree builder ends each SRAM's branch in two buffers that drive nothing
# else. The second stands beside the macro and only delays it to the
# registers' mean arrival. The SRAM inputs need 50 ps of hold, against over
# 150 ps of setup slack on the write paths, so that buffer is taken out and
# the first one drives the clock pin, which brings the SRAM about 20 ps
# ahead and spares hold buffers on its inputs.
proc sole_buffer {net} {
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set sram_leaves 0
foreach sram $srams {
  set clock_pin [$sram findITerm clk]
  set leaf_net [$clock_pin getNet]
  set leaf [sole_buffer $leaf_net]
  if {$leaf eq ""} {
    continue
  }
  set branch_net [[$leaf findITerm A] getNet]
  if {[sole_buffer $branch_net] eq ""} {
    continue
  }
  $clock_pin disconnect
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $leaf_net
  $clock_pin connect $branch_net
  incr sram_leaves
}
puts "cts: $sram_leaves SRAM leaf buffers taken out"

# Timing with the tree
#
# The constraints are read again once the tree has wires, so that the port
# budgets count from the register nearest the mean arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# Sizes of the tree
#
# Each buffer and gate of the core clock's tree takes the smallest size that
# keeps the slew on its net within the tree's aim. The pass runs from the
# leaves up, twice, since a smaller cell hands a slower edge to the cells
# below it. The host clock's tree keeps the builder's sizes: the input delays
# of the host bus count from its registers' arrival, and its clock gate takes
# its enable from those inputs, so every ps of insertion there comes off that
# path's setup slack.
set resized [dict create]
foreach pass {1 2} {
  foreach entry [clock_tree_cells clk_core] {
    set inst [lindex $entry 0]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set sizes $tech(clock_gate_sizes)
    } else {
      set sizes $tech(clock_buffer_sizes)
    }
    if {[size_to_slew $inst $sizes $tree_slew] ne $master} {
      dict set resized [$inst getName] 1
    }
  }
}
puts "cts: [dict size $resized] tree cells resized"
even_clock_tree $tree_slew $tree_skew

estimate_parasitics -placement
read_constraints
set tree_cells [expr {[llength [$block getInsts]] - $cells_before - [llength $port_buffers]}]
puts "cts: $tree_cells cells in the trees"

# Clock-gate groups
#
# The gates of a unit are sized so that their registers arrive with the
# unit's ungated ones (balance_gate_groups), and the constraints are read once
# more for the new mean arrival.
set gates_resized 0
foreach clock {clk_core clk_host} {
  incr gates_resized [balance_gate_groups $clock ss $tech(clock_gate_sizes) $tree_slew]
}
puts "cts: $gates_resized clock gates resized"
estimate_parasitics -placement
read_constraints
write_figures $out/tree.txt tree

# SRAM clocks
#
# An SRAM clocked far from its registers would need hundreds of hold buffers
# on its inputs, so the stage stops if one lies more than 25 ps from the
# registers' mean arrival.
set registers {}
set macros {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set latency [pin_latency $pin clk_core ss]
  if {[get_property [$pin instance] ref_name] in $tech(macros)} {
    lappend macros [get_full_name $pin] $latency
  } else {
    lappend registers $latency
  }
}
set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
foreach {pin latency} $macros {
  set offset [expr {$latency - $mean}]
  append_figure $out/tree.txt [format "sram_offset_ps ss clk_core %s %.1f" $pin $offset]
  if {abs($offset) > 25.0} {
    error [format "cts: %s is clocked %.1f ps from the registers' mean" $pin $offset]
  }
}

# Repair at both corners
#
# The hold margin is room for what routing and extraction change in the
# tree. Setup goes first with the delay cells barred, then hold with them
# freed.
hold_buffers_only {repair_timing -setup -setup_margin 10} 0
hold_buffers_only {repair_timing -hold -setup_margin 10 -hold_margin 8}
repair_scan_enable
lassign [strengthen_weak_drivers] weak_resized weak_over
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set repaired_cells [expr {[llength [$block getInsts]] - $cells_before - $tree_cells - [llength $port_buffers]}]
write_figures $out/cts.txt cts
append_figure $out/cts.txt "port_buffers [llength $port_buffers]"
append_figure $out/cts.txt "tree_cells $tree_cells"
append_figure $out/cts.txt "sram_leaf_buffers_removed $sram_leaves"
append_figure $out/cts.txt "clock_gates_resized $gates_resized"
append_figure $out/cts.txt "repair_cells $repaired_cells"
append_figure $out/cts.txt "weak_drivers_resized $weak_resized"
append_figure $out/cts.txt "weak_drivers_over [lindex [strengthen_weak_drivers 0] 1]"
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/setup_paths_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $out/hold_paths_$corner.rpt
}
save_stage $out
write_verilog $out/$design.v
check_scan_enable $out/cts.txt
