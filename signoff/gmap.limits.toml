# Baboon-GMAP limits

kind = "block"
kit = "sky130hd"

# ceiling at twice the planned 38,000 cells
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# each SRAM is counted at 5 mW
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.33]

# scan shift clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.33]

# frame-store readout, west edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 4.4]
driver = "sky130_fd_sc_hd__buf_2"

# output formatter, east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 15

# scan chains
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 15

# sustained throughput and port-to-port latency from the workload run
[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 44

# outline at RTL freeze: 46% starting utilization gives a 2,799.10 by 1,868.64 um core in a 2,821.18 by 1,890.40 um die
[[goal]]
figure = "die_area_um2"
min = 5280000
max = 5334000
