# Reset pins

# rst_core_n and rst_host_n are asynchronous to every clock, and each reaches only the first flop
# of its domain's synchronizer. The zero input delay only gives the timer a start point. The bound
# keeps each wire short, under either clock's period, whatever the clock latency, and a hold check
# on an asynchronous pin means nothing.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_host [get_ports rst_host_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_core_n rst_host_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_host_n}]
