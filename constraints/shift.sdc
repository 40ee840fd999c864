# Cyanite-RRE scan shift mode at 100 MHz, in ps and fF

# clk_core, west edge
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_host, north edge
create_clock -name clk_host -period 10000 [get_ports clk_host]
set_clock_uncertainty -setup 27 [get_clocks clk_host]
set_clock_uncertainty -hold 8 [get_clocks clk_host]

source [file join [file dirname [info script]] common.sdc]

# The tester holds scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set host_outside [at_mean_arrival clk_host]

# Ingress, west edge
set_input_delay {*}$core_outside -max 4000 [get_ports {in_valid in_last in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_last in_data[*]}]
set_output_delay {*}$core_outside -max 4000 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Egress, east edge
set_input_delay {*}$core_outside -max 4000 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set_output_delay {*}$core_outside -max 4000 [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_last out_data[*]}]

# Host bus in, north edge
set_input_delay {*}$host_outside -max 4000 [get_ports {hbus_in_data[*] hbus_in_side[*]}]
set_input_delay {*}$host_outside -min 0 [get_ports {hbus_in_data[*] hbus_in_side[*]}]

# Host bus out, south edge
set_output_delay {*}$host_outside -max 4000 [get_ports {hbus_out_data[*] hbus_out_side[*]}]
set_output_delay {*}$host_outside -min 0 [get_ports {hbus_out_data[*] hbus_out_side[*]}]

# Test, core chains
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_en scan_in_core[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in_core[*]}]
set_output_delay {*}$core_outside -max 4000 [get_ports {scan_out_core[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out_core[*]}]

# Test, host chains
set_input_delay {*}$host_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$host_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$host_outside -max 4000 [get_ports {scan_in_host[*]}]
set_input_delay {*}$host_outside -min 0 [get_ports {scan_in_host[*]}]
set_output_delay {*}$host_outside -max 4000 [get_ports {scan_out_host[*]}]
set_output_delay {*}$host_outside -min 0 [get_ports {scan_out_host[*]}]

source [file join [file dirname [info script]] resets.sdc]
