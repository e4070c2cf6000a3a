# Celle-ALF revision G, revision F with SAO and ALF as the AVS3 standard defines them,
# 1,125 MHz in the compact outline: limits from the specification

kind = "block"
kit = "asap7"

# about 50,000 placed cells; the bar allows for synthesis settings
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power for static drop: 5 mW for each row store, shared by its two halves
[power.macro_mw]
fakeram_256x128 = 2.5
fakeram7_64x256 = 4.0
fakeregfile_128x64 = 1.5

# core clock, 1.125 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# register port clock, asynchronous to the core
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# west: deblocker inputs and their ready
[[timing.port]]
name = ["in0_*", "in1_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
load_ff = 4.0

# east: writeback outputs and their ready
[[timing.port]]
name = ["out0_*", "out1_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
load_ff = 4.0

# north: dependency gate to motion fetch
[[timing.port]]
name = ["gate_*"]
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
load_ff = 10.0

# north: register port on pclk
[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
load_ff = 10.0

# every other port and mode, scan shift included
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained rate of each picture while its input is not held
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.42

# filter latency, in RTL: at most 15 cycles from the sample completing a window,
# identical for every sample
[[goal]]
figure = "bench_max_latency_cycles"
max = 15

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# compact outline: a fifth less die area than the released 3:2 outline of 51,971 um2
[[goal]]
figure = "die_area_um2"
max = 41577

# power recovery: a fifth less power at the workload than revision C's 94.0 mW
[[goal]]
figure = "power_mw"
max = 75.0
