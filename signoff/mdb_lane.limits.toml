kind = "block"
kit = "asap7"
cells = 17000                   # twice the planned size of 8,500 cells, set at trial synthesis with the write FIFO 24 deep

[limits]
ir_drop_pct = 1.5               # lane share of the 3% rail budget

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 0.9412              # 1.0625 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 1.8824              # 531.25 MHz
uncertainty_ns = [0.010, 0.050]

# OUTLINE
# Frozen with the RTL: the lane's standard cells at 58% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 2895                      # 35.856 x 80.730 um
