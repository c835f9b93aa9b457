kind = "block"
kit = "asap7"
cells = 49000                   # twice the planned size of 24,500 cells: the top of 22,500 and about 2,000 for the 128-bit accumulate words

[limits]
ir_drop_pct = 1.5               # top share of the 3% rail budget

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeregfile_128x64 = 5.0

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 0.9412              # 1.0625 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rclk*"
modes = ["func"]
period_ns = 1.8824              # 531.25 MHz
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 4.0                 # 250 MHz
uncertainty_ns = [0.010, 0.050]

# FUNCTIONAL PORTS
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "dram*"
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "lbt_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
load_ff = 10.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_host_wr_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_host_rd_words_per_kcycle"
min = 1000

[[goal]]
figure = "bench_map_points_per_kcycle"
min = 1000

# READ LATENCY
[[goal]]
figure = "bench_max_read_latency_hclk"
max = 14

# OUTLINE
# Solved from the derivative's first synthesis by the top's 52% starting utilization with twelve register files,
# and frozen with its RTL; added here as a die_area_um2 goal at that freeze.
