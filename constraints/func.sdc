# Cyanite-RRE functional mode, in ps and fF

# clk_core, west edge. Its period is the speed grade's, in ps: 1000 for the specification's
# 1.0 GHz, 909 for the 1.1 GHz grade. The flow builds against 909; each sign-off level and
# each own check sets its grade. Nothing else in either mode depends on the grade: the port
# budgets below are absolute delays, the same at both.
if {[info exists ::CORE_PERIOD_PS]} {
  set core_period_ps $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period_ps $::env(CORE_PERIOD_PS)
} else {
  error "func.sdc: CORE_PERIOD_PS is not set: 1000 (1.0 GHz) or 909 (1.1 GHz)"
}
if {$core_period_ps ne "1000" && $core_period_ps ne "909"} {
  error "func.sdc: CORE_PERIOD_PS is '$core_period_ps', not a speed grade: 1000 (1.0 GHz) or 909 (1.1 GHz)"
}
create_clock -name clk_core -period $core_period_ps [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_host, north edge
create_clock -name clk_host -period 909 [get_ports clk_host]
set_clock_uncertainty -setup 27 [get_clocks clk_host]
set_clock_uncertainty -hold 8 [get_clocks clk_host]

source [file join [file dirname [info script]] common.sdc]

# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set host_outside [at_mean_arrival clk_host]

# Ingress, west edge
set_input_delay {*}$core_outside -max 450 [get_ports {in_valid in_last in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_last in_data[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Egress, east edge
set_input_delay {*}$core_outside -max 400 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set_output_delay {*}$core_outside -max 400 [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_last out_data[*]}]

# Host bus in, north edge
set_input_delay {*}$host_outside -max 480 [get_ports {hbus_in_data[*] hbus_in_side[*]}]
set_input_delay {*}$host_outside -min 0 [get_ports {hbus_in_data[*] hbus_in_side[*]}]

# Host bus out, south edge
set_output_delay {*}$host_outside -max 480 [get_ports {hbus_out_data[*] hbus_out_side[*]}]
set_output_delay {*}$host_outside -min 0 [get_ports {hbus_out_data[*] hbus_out_side[*]}]

# Test, core chains
set_input_delay {*}$core_outside -max 500 [get_ports {scan_en scan_in_core[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in_core[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports {scan_out_core[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out_core[*]}]

# Test, host chains
set_input_delay {*}$host_outside -max 500 -add_delay [get_ports scan_en]
set_input_delay {*}$host_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$host_outside -max 500 [get_ports {scan_in_host[*]}]
set_input_delay {*}$host_outside -min 0 [get_ports {scan_in_host[*]}]
set_output_delay {*}$host_outside -max 500 [get_ports {scan_out_host[*]}]
set_output_delay {*}$host_outside -min 0 [get_ports {scan_out_host[*]}]

source [file join [file dirname [info script]] resets.sdc]
