# echo_slice: the specification's limits for sign-off
kind = "block"
kit = "asap7"

# the requirements estimate about 50,000 cells; the bar is twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.0, fakeram7_256x32 = 2.0 }

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# port drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# functional budgets by interface
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = "casc_in_*"
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "casc_out_*"
modes = ["func"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "scat_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "chirp_strobe"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# throughput and latency, from the workload run of the testbench
[[goal]]
figure = "bench_sort_cycles"
max = 2048

[[goal]]
figure = "bench_sample_latency_cycles"
max = 32

[[goal]]
figure = "bench_cascade_latency_cycles"
max = 4

# outline fixed at RTL freeze: 185.544 x 144.720 um
[[goal]]
figure = "die_area_um2"
max = 26852
