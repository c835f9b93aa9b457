kind = "block"
kit = "asap7"
cells = 42000                   # twice the lane estimate of 21,000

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
uncertainty_ns = [0.0, 0.050]
