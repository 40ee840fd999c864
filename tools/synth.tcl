# Synthesis at the slow corner: gatesyn tools/synth.tcl key value ...

array set option $argv
foreach key {top files lanes tech sdc rc out threads vt} {
  if {![info exists option($key)]} {
    puts stderr "synth.tcl: missing option $key"
    exit 2
  }
}
set out $option(out)
file mkdir $out

source [file join $option(tech) tech.tcl]
set_thread_count $option(threads)

# libraries, standard cells first since the first sets the units
read_liberty {*}$tech(lib,ss)
read_lef {*}$tech(lef)

# Wire values: the platform's for the layers that the fitted model leaves out
# (M1, M8, M9), then the layout's own fitted values, as every layout stage uses
flow_source [file join $::env(FLOW_HOME) platforms asap7 setRC.tcl]
flow_source $option(rc)

# Vt use: the base Vt always, the others only where named
set barred $tech(dont_use)
foreach {flavour suffix} {LVT L RVT R SLVT SL} {
  if {$flavour ni $option(vt)} {
    lappend barred *_ASAP7_75t_$suffix
  }
}
set_dont_use $barred
set_tie_cells -high $tech(tie_high) -low $tech(tie_low)

# Paths between registers get 5% more delay than the sign-off derate, to leave room for what
# placement and routing add beyond the estimate.
set_layout_estimate -figures {derate 0.05}

# Registers stay as written, by name and polarity, so the RTL check can pair them.
set_design_rules -same_polarity -no_loops
set_register_policy keep
set_keep_registers

# sources
set sources {}
set list [open $option(files)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list
read_rtl -top $option(top) -define RRE_LANES=$option(lanes) {*}$sources

# The clock gates are instantiated by hand and stay, also where an enable turns out constant.
read_sdc -read_dir /opt/signoff $option(sdc)
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] == 0} {
  puts stderr "synth.tcl: no instantiated clock gate found"
  exit 1
}
set_dont_touch $gates

synthesize -stages [file join $out stages]

# reports
report_results > [file join $out results.txt]
report_cell_usage > [file join $out cells.txt]
report_estimate -path_count 4 > [file join $out estimate.txt]
report_checks -path_count 20 > [file join $out paths.txt]
report_check_types > [file join $out electrical.txt]
report_self_check > [file join $out self_check.txt]

write_netlist [file join $out $option(top).v]
write_register_record [file join $out registers.tsv]
