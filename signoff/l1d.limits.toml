# Blantyre-L1D, the specification's limits for the flat level l1d
kind = "block"
kit = "asap7"

# planned size ceiling: twice the estimate of 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 3.0
clock_slew_ps = 45

[timing]
max_slew_ns = 0.070
max_fanout = 24
max_delay_ns = 1.176

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# west: requests and store data
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]

# east: load data
[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

# south: AXI4 master
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

# north: APB4 slave
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# north: scan, half a period of its clock in both modes
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# every other port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.0

# sustained hit throughput of the workload run (FIGURE hit_gbps)
[[goal]]
figure = "bench_hit_gbps"
min = 27.0

# one 256-bit load or store a cycle on hits: loads alone and stores alone
# (FIGURE load_hit_gbps, FIGURE store_hit_gbps)
[[goal]]
figure = "bench_load_hit_gbps"
min = 27.0

[[goal]]
figure = "bench_store_hit_gbps"
min = 27.0

# load-hit latency from the west pins to the east pins (FIGURE hit_latency_cycles)
[[goal]]
figure = "bench_hit_latency_cycles"
max = 5

# outline fixed at RTL freeze from the starting utilization of 53%:
# die 242.730 x 162.540 um (core 240.570 x 160.380 um)
[[goal]]
figure = "die_area_um2"
min = 39400
max = 39460
