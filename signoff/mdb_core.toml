include = "signoff/mdb_core.limits.toml"
design = "design.json"

[files]
synth = "build/mdb_core/synth.v"
def = "build/mdb_core/final.def"
gds = "build/mdb_core/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mdb_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdb_core.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "mdb_lane"
lef = "build/mdb_lane/mdb_lane.lef"
gds = "build/mdb_lane/final.gds"
lib = { slow = "build/mdb_lane/mdb_lane_slow.lib", typical = "build/mdb_lane/mdb_lane_typical.lib", fast = "build/mdb_lane/mdb_lane_fast.lib" }

# CLOCKS
# The specification gives no uncertainty for fclk or in shift, so fclk takes the rclk values and every clock
# keeps its functional values in shift.
[[timing.clock]]
name = "fclk"
modes = ["func"]
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["rclk*", "fclk"]
modes = ["shift"]
uncertainty_ns = [0.010, 0.050]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["hrst_n", "rrst0_n", "rrst1_n", "rrst2_n", "rrst3_n"]
modes = ["func"]
reason = "the PHY resets are asserted at any time and released through the reset synchronizers of each level"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.request_write", "u_reg_bridge.request_addr", "u_reg_bridge.request_wdata", "u_reg_bridge.answer_error", "u_reg_bridge.answer_rdata"]
reason = "the request fields and the answer are held until the other side has taken them on its synchronized handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request", "u_reg_bridge.acknowledge", "u_reg_bridge.fclk_up", "u_reg_bridge.hclk_down"]
reason = "the bridge handshake and the reset state of each side cross as levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.irq"]
reason = "the interrupt is registered in hclk and crosses as a level"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"
