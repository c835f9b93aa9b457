include = "signoff/mdb_core_eco1.limits.toml"
design = "build/eco1/design.json"

[files]
synth = "build/mdb_core_eco1/synth.v"
def = "build/mdb_core_eco1/final.def"
gds = "build/mdb_core_eco1/final.gds"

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
# rclk and fclk keep their functional setup uncertainty in shift, above the 30 ps that shift asks of every clock.
[[timing.clock]]
name = ["rclk*", "fclk"]
modes = ["shift"]
uncertainty_ns = [0.010, 0.050]

# CROSSINGS
# Each lane synchronizes its own resets, and its own run checks those synchronizers.
[[crossing]]
scheme = "other"
from = ["hrst_n", "rrst0_n", "rrst1_n", "rrst2_n", "rrst3_n"]
to = ["u_lane0.hrst_n", "u_lane1.hrst_n", "u_lane2.hrst_n", "u_lane3.hrst_n", "u_lane0.rrst_n", "u_lane1.rrst_n", "u_lane2.rrst_n", "u_lane3.rrst_n"]
modes = ["func"]
reason = "the raw resets reach the lanes' own reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["hrst_n"]
modes = ["func"]
reason = "the PHY resets are asserted at any time and released through the reset synchronizers of each level"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.request_write", "u_reg_bridge.request_addr", "u_reg_bridge.request_wdata", "u_reg_bridge.answer_error", "u_reg_bridge.answer_rdata"]
reason = "the request fields and the answer are held until the other side has taken them on its synchronized handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request", "u_reg_bridge.acknowledge", "u_reg_bridge.fclk_settle[0]", "u_hrst_sync.held"]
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

# STRUCTURE
# The slave serves single transfers and ignores the burst type, the protection bits and the difference between
# NONSEQ and SEQ, as the interface specification says.
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite signals that the slave ignores by specification"

# FROZEN
# The ECO adds the saturation flags to the routed top of release 1.0, whose final DEF is rebuilt byte for byte from
# the release's RTL and scripts. Logic and the clock tree change by design: new cells, new clock sinks and new
# connections.
[frozen]
start = "build/mdb_core/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on the released routed database: ports, pins and the place of every released cell stay"

# ECO TARGETS
# The change's own estimate is 192 cells (build/mdb_core_eco1/reports/eco1_estimate.txt), and the ECO may add
# at most twice that.
[[goal]]
figure = "cells_added"
max = 384

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
