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

# Core clock root at the port
#
# Left alone, the tree builder put the core clock's root at the centre of its
# sinks, so the port drove 110 um of bare wire and reached the root with an
# 82 ps edge, about 30 ps late. A root-sized buffer beside the port before the
# build gives the builder its root there again.
lassign [[$block findBTerm clk_core] getFirstPinLocation] found port_x port_y
set die [$block getDieArea]
set inward [expr {$port_x < ([$die xMin] + [$die xMax]) / 2 ? 1.0 : -1.0}]
insert_buffer -net [get_nets -of_objects [get_ports clk_core]] -buffer_cell $tech(clock_root_buffer) \
  -location [list [expr {[microns $port_x] + $inward}] [microns $port_y]] \
  -buffer_name clk_core_port -net_name clk_core_port
detailed_placement

# Tree
#
# Skew is bounded because sign-off holds the registers at the ports close to
# the mean arrival, and the tree builder would otherwise spend skew on data
# paths. The slew aim at the slow corner keeps the typical corner inside its
# 60 ps limit at the clock pins.
#
# Left to itself, the builder fills each leaf buffer with registers until the
# slew aim binds, and that fill swings with small moves of the registers: on
# the four-lane placements of releases 3.1 and 3.2, with the same gates and
# groups, it built 683 and 838 leaf buffers. Capped at 28 registers, the
# leaves fill to the cap before the slew binds, so their count follows the
# size of each gate's group (811 and 806 leaves on those placements). Every
# level above the register nets takes the wider spacing, which took
# 0.008 mW off the four-lane clock network at TT. The derivative's die is
# wider, and at the builder's own buffer distance its tree came 3 ps later
# and took 259 more hold buffers than at 120 um.
set clock_buffers $tech(clock_buffers)
set tree_slew 55
set tree_skew 40
set leaf_registers 28
set spacing [expr {[env_value LAYOUT_LANES] == 6 ? {-distance_between_buffers 120} : {}}]
clock_tree_synthesis -root_buf $tech(clock_root_buffer) -buf_list $clock_buffers -apply_ndr full \
  {*}[clock_tree_limits $tree_slew $tree_skew] -sink_clustering_size $leaf_registers {*}$spacing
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
# path's setup slack. The six-lane derivative keeps the builder's sizes on
# the core tree too: on its larger die the smallest sizes took the skew from
# 16.7 to 108.8 ps, and evening the tree out again left 54.9 ps, against
# 34.1 ps with the builder's sizes.
set resized [dict create]
foreach pass [expr {[env_value LAYOUT_LANES] == 4 ? {1 2} : {}}] {
  foreach entry [clock_tree_cells clk_core] {
    set inst [lindex $entry 0]
    set master [[$inst getMaster] getName]
    set sizes [expr {[string match ICG* $master] ? $tech(clock_gate_sizes) : $tech(clock_buffer_sizes)}]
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

# A clock pin moved from its tree buffer's output to that buffer's input,
# kept only where its arrival at SS comes at least 5 ps earlier and no pin of
# the watch list comes more than 1 ps later, since the buffer's input can lie
# far away. The buffer goes when it drives nothing else.
proc lift_clock_pin {clock_pin {watch {}}} {
  set leaf_net [$clock_pin getNet]
  set leaf ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq ""} {
    return 0
  }
  set pin [get_pins "[[$clock_pin getInst] getName]/[[$clock_pin getMTerm] getName]"]
  set before [lmap watched [concat [list $pin] $watch] {pin_latency $watched clk_core ss}]
  $clock_pin disconnect
  $clock_pin connect [[$leaf findITerm A] getNet]
  estimate_parasitics -placement
  set after [lmap watched [concat [list $pin] $watch] {pin_latency $watched clk_core ss}]
  set keep [expr {"" ni $before && "" ni $after && [lindex $after 0] <= [lindex $before 0] - 5.0}]
  foreach old [lrange $before 1 end] new [lrange $after 1 end] {
    if {$keep && $new > $old + 1.0} {
      set keep 0
    }
  }
  if {!$keep} {
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    estimate_parasitics -placement
    return 0
  }
  if {[llength [$leaf_net getITerms]] == 1} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
  return 1
}

# Input port register gates
#
# An input port's minimum delay of 0 counts from the reference register's
# early arrival and its register's late one, so the early and late spread of
# both clock paths, about 30 ps at FF, comes on top of the library hold and
# the uncertainty, and each port bit needed one or two hold buffers. Once the
# gate groups are balanced, a core gate whose registers all take input ports
# (its spare flops aside) is clocked at the size, from its tree buffer's
# output or input, that brings its registers nearest to 10 ps before the mean.
# The net above the buffer leads the mean by 48 to 58 ps, beyond sign-off's
# bound of 5% of the period (45 ps at 1.1 GHz), which the final clock report
# checks, and a buffer of the gate's own on that net took lane 0's gate-group
# spread from 14 to 34 ps (run record Release 2.3 recovery). The host gate is
# left, since its registers are nearly all of the host clock's and its mean
# would move with them.
set port_register_lead 10.0
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en rst_core_n rst_host_n} && ![string match scan_in* [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set input_registers [dict create]
foreach inst [get_fanout -from $data_inputs -endpoints_only -only_cells] {
  dict set input_registers [get_full_name $inst] 1
}
set register_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[get_property [$pin instance] ref_name] ni $tech(macros)} {
    lappend register_pins $pin
  }
}
set lifted {}
dict for {key pins} [gate_groups clk_core] {
  lassign $key unit group
  if {$group eq "ungated"} {
    continue
  }
  set all_inputs_registers 1
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {![string match spare_* $name] && ![dict exists $input_registers $name]} {
      set all_inputs_registers 0
      break
    }
  }
  if {!$all_inputs_registers} {
    continue
  }
  set gate [$block findInst $group]
  set clock_pin [$gate findITerm CLK]
  set leaf_net [$clock_pin getNet]
  set leaf ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf [$iterm getInst]
    }
  }
  if {$leaf eq ""} {
    continue
  }
  set target [expr {[mean_latency $register_pins clk_core ss] - $port_register_lead}]
  set branch_net [[$leaf findITerm A] getNet]
  set best ""
  foreach net [list $leaf_net $branch_net] {
    $clock_pin disconnect
    $clock_pin connect $net
    foreach size $tech(clock_gate_sizes) {
      replace_cell [sta_cell $gate] $size
      estimate_parasitics -placement
      set miss [expr {abs([group_mean $pins clk_core ss] - $target)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $net $size]
      }
    }
  }
  lassign $best miss net size
  $clock_pin disconnect
  $clock_pin connect $net
  replace_cell [sta_cell $gate] $size
  if {[llength [$leaf_net getITerms]] == 1} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
  estimate_parasitics -placement
  lappend lifted [list $group [llength $pins] [expr {$net eq $branch_net ? "buffer input" : "buffer output"}] $size]
}
puts "cts: [llength $lifted] input port register gates clocked early: [join $lifted {, }]"
set list [open $out/early_clock_gates.txt w]
foreach entry $lifted {
  puts $list [lindex $entry 0]
}
close $list
estimate_parasitics -placement
read_constraints
write_figures $out/tree.txt tree

# SRAM clocks
#
# An SRAM clocked after its registers would need hundreds of hold buffers on
# its inputs. A macro clocked after the registers' mean arrival takes its
# clock one buffer earlier where that gains (its read data leaves 218 ps after
# the clock, and its write paths have over 100 ps of setup slack), and the
# stage stops if one still lies more than 25 ps after the mean.
proc sram_offsets {} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set latency [pin_latency $pin clk_core ss]
    if {[get_property [$pin instance] ref_name] in $::tech(macros)} {
      lappend macros [get_full_name [$pin instance]] $latency
    } else {
      lappend registers $latency
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
  return [lmap {name latency} $macros {list $name [expr {$latency - $mean}]}]
}

set sram_pins [lmap sram $srams {get_pins "[$sram getName]/clk"}]
set sram_lifts 0
foreach entry [lsort -real -decreasing -index 1 [sram_offsets]] {
  lassign $entry name offset
  if {$offset > 0.0} {
    incr sram_lifts [lift_clock_pin [[$block findInst $name] findITerm clk] $sram_pins]
  }
}
puts "cts: $sram_lifts SRAM clocks after the mean taken one buffer earlier"

# A macro still more than 20 ps after the mean whose leaf buffer drives it
# alone takes the smallest size of that buffer that brings it within 20 ps,
# since the size pass gave the buffer the weakest size for its slew. A larger
# buffer loads the net above it, which the unit's registers share.
set sram_sized 0
foreach entry [sram_offsets] {
  lassign $entry name offset
  if {$offset <= 20.0} {
    continue
  }
  set clock_pin [[$block findInst $name] findITerm clk]
  set leaf [sole_buffer [$clock_pin getNet]]
  if {$leaf eq ""} {
    continue
  }
  set cell [sta_cell $leaf]
  set pin [get_pins "$name/clk"]
  set start [pin_latency $pin clk_core ss]
  set master [[$leaf getMaster] getName]
  set best [list $start $master]
  foreach size [lrange $tech(clock_buffer_sizes) [expr {[lsearch $tech(clock_buffer_sizes) $master] + 1}] end] {
    replace_cell $cell $size
    estimate_parasitics -placement
    set latency [pin_latency $pin clk_core ss]
    if {$latency ne "" && $latency < [lindex $best 0] - 0.5} {
      set best [list $latency $size]
    }
    if {$latency ne "" && $latency <= $start - $offset + 20.0} {
      break
    }
  }
  replace_cell $cell [lindex $best 1]
  estimate_parasitics -placement
  incr sram_sized
}
puts "cts: $sram_sized SRAM leaf buffers sized up to clock their macro within 20 ps of the mean"
foreach entry [sram_offsets] {
  lassign $entry name offset
  append_figure $out/tree.txt [format "sram_offset_ps ss clk_core %s/clk %.1f" $name $offset]
  if {$offset > 25.0} {
    error [format "cts: %s/clk is clocked %.1f ps after the registers' mean" $name $offset]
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
