include = "signoff/mdb_core_c16.limits.toml"
design = "build/c16/design.json"

# The derivative top with 16-bit map counts, built from the sources of ECO 2 with MDB_C16 defined, on the lane of
# the base. The speed grade's periods are read ahead of each mode's constraints, and -D grade=8500 times the
# layout at the grade of releases 1.0 to 1.2.
[vars]
grade = "9600"

[files]
synth = "build/mdb_core_c16/synth.v"
def = "build/mdb_core_c16/final.def"
gds = "build/mdb_core_c16/final.gds"

# Every instance that the base's constraints name is also the derivative's.
[[mode]]
name = "func"
sdc = ["constraints/grade_$grade.sdc", "constraints/mdb_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_$grade.sdc", "constraints/mdb_core.shift.sdc"]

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

# GOALS OF THE 9,600 MT/S GRADE
[[goal]]
figure = "period_hclk_ns"
max = 0.83334                   # 1.2 GHz

[[goal]]
figure = "period_rclk0_ns"
max = 1.66667                   # 600 MHz

[[goal]]
figure = "period_rclk1_ns"
max = 1.66667

[[goal]]
figure = "period_rclk2_ns"
max = 1.66667

[[goal]]
figure = "period_rclk3_ns"
max = 1.66667

# OUTLINE
# Frozen with the derivative's RTL, as solved in the plan's table of the derivative's floorplan sizes.
[[goal]]
figure = "die_area_um2"
max = 26490                     # 241.056 x 109.890 um
