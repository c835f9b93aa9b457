include = "signoff/mdb_lane.limits.toml"
design = "designs/mdb_lane.json"

# The speed grade's periods are read ahead of each mode's constraints. -D grade=8500 times the layout at the
# grade of releases 1.0 to 1.2.
[vars]
grade = "9600"

[files]
synth = "build/mdb_lane/synth.v"
def = "build/mdb_lane/final.def"
gds = "build/mdb_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_$grade.sdc", "constraints/mdb_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_$grade.sdc", "constraints/mdb_lane.shift.sdc"]

# The lane is tested inside the top, whose maps hold the register file.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# CLOCKS
# rclk keeps its functional setup uncertainty in shift, above the 30 ps that shift asks of every clock.
[[timing.clock]]
name = "rclk"
modes = ["shift"]
uncertainty_ns = [0.010, 0.050]

# PORT BUDGETS
# hclk ports are registered on both sides, and the top balances its flops and the lane's to one insertion, so both
# registers of a boundary path share one mean arrival. The period less the 30 ps setup uncertainty and a reserve
# of 67 ps, for the derates on the clock paths that the two sides do not share and for the lane registers landing
# after the top's, is split evenly. Each side's 368.2 ps at 833.3 ps covers its own clock-to-output or setup, its
# wires and the spread of a port register from its level's mean, and the lane's constraints put the other side's
# share and the reserve outside each port, 435.2 ps (52.2%). The bar is a share of the period, so it follows the
# grade.
# dq_ ports abut the top's south-edge port buffers, so the top's part of a DRAM PHY path is one buffer and under
# 3 um of wire. We allow it 40 ps over the top's budgets, which gives 790 ps in and 460 ps out.
# scan_ ports run from the top's west edge to the lane's north edge. In shift they get 1 ns over the top's 2 ns for
# those wires, and in func 40% of the period, twice the top's 20%. Other ports keep the top's 2 ns in shift.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "dq_*"
modes = ["func"]
input_ns = [0.0, 0.790]
output_ns = [0.0, 0.460]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 51.5]
output_pct = [0.0, 51.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["hrst_n", "rrst_n"]
modes = ["func"]
reason = "the PHY resets are asserted at any time and released through the reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["hclk_reset_sync.held", "rclk_reset_sync.held", "host_reset_on_rclk.held"]
modes = ["func"]
reason = "each FIFO side takes the other domain's reset through a reset synchronizer, and the host side also waits for the echo of its own"

[[crossing]]
scheme = "qualified"
from = ["u_rd_fifo.g_entry*.entry_word", "u_wr_fifo.g_entry*.entry_word"]
reason = "a FIFO entry is read only after the synchronized write pointer shows it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.sent_codes"]
reason = "the sent codes stay still from the send toggle until its acknowledge, and rclk loads them when the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_rd_fifo.write_gray", "u_rd_fifo.read_gray", "u_wr_fifo.write_gray", "u_wr_fifo.read_gray"]
reason = "FIFO pointers cross in a code that changes one bit a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_wr_fifo.host_slot_gray"]
reason = "the write slot count crosses in a Gray code that changes one bit a step, like the pointers, and the lane clock's link reset holds its synchronizer through the jump of an hclk reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_rd_fifo.overflow_toggle", "u_wr_fifo.late_toggle", "u_regs.send_toggle", "u_regs.acknowledge_toggle"]
reason = "the overflow and late write events and the code handshake cross as toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.rd_slip_setting", "u_regs.wr_slip_setting", "u_regs.phy_latency_setting", "u_regs.wr_latency_setting"]
reason = "LANE_SLIP and LANE_TIMING are quasi-static and change only while the lane is idle"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# STRUCTURE
# These cfg_wdata bits are the top bit of each 4-bit field of LANE_SLIP, which no register holds (bit 11 serves
# LANE_TIMING and bit 3 LANE_STATUS).
[[allow]]
what = "unread_input"
names = ["cfg_wdata[7]", "cfg_wdata[15]", "cfg_wdata[19]", "cfg_wdata[23]", "cfg_wdata[27]", "cfg_wdata[31]"]
reason = "bits of the register bus that no lane register holds"

# GOALS OF THE 9,600 MT/S GRADE
[[goal]]
figure = "period_hclk_ns"
max = 0.83334                   # 1.2 GHz

[[goal]]
figure = "period_rclk_ns"
max = 1.66667                   # 600 MHz

[[goal]]
figure = "power_mw"
max = 3.152                     # release 1.2's 2.791 mW (run release-4) times 1.2 / 1.0625

[[goal]]
figure = "cell_area_um2"
max = 1934.3                    # release 1.2's 1,842.2 um2 (run release-4) plus 5%
