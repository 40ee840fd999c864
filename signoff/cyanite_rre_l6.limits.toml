# Cyanite-RRE six-lane derivative (LANES = 6, 14 SRAM macros) sign-off limits,
# from the specification's targets
kind = "block"
kit = "asap7"

# planned size: twice the 58,477-cell trial synthesis at six lanes, rounded up
cells = 120000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# each SRAM counts with 3 mW on top of its Liberty power
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 3.0 }

[timing]
max_delay_ns = 0.9

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_host"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# ingress, west edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# egress, east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# host bus, north edge in and south edge out
[[timing.port]]
name = "hbus_in_*"
modes = ["func"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = "hbus_out_*"
modes = ["func"]
output_ns = [0.0, 0.48]

# test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained workload at six lanes: cycles per accepted 512-bit data beat
# (3.079 in simulation of the current RTL, with 1% margin as at four lanes)
[[goal]]
figure = "bench_beat_cycles"
max = 3.11
