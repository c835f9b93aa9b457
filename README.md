# MDB core

The MDB core is the digital part of an MRDIMM data buffer in ASAP7. It carries one host byte at 8,500 MT/s
(64 bits per hclk at 1.0625 GHz) to and from two pseudo-ranks at 4,250 MT/s, and measures the data eye of every DQ
while the traffic runs: shadow samples are compared with the main samples, counted into six pass maps held in
128x64 register files, and a recentering controller steps the main delay codes toward the eye centre. The top,
`mdb_core`, holds the host interface, the rank mux, the maps, the recentering controller, an AHB-Lite register port
and a 144-bit loopback pipeline. Four copies of the hardened lane partition `mdb_lane` each serve one DRAM-side
nibble with read and write retiming FIFOs, bit-slip and a shadow comparator.

![Routed top, lanes in PHY order on the south edge and the RAM columns in the west](runs/pictures/mdb_core_route.png)

The specification is `doc/plan.rst` with the port and register contract in `doc/interface.rst`. The review table is
`doc/design_review.rst` and the hand-off notes are `doc/integration.rst`.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`); the table of all runs is
`runs/runs.rst`. They were measured at commit `dee4aff`. Slack is the sign-off command's, with extracted
parasitics and 5% derates.

| target | specification | measured | run |
|---|---|---|---|
| hclk setup at SS, func | 941.18 ps, 30 ps uncertainty | lane +131.96 ps, top +94.10 ps | lane-signoff-4, core-signoff-3 |
| rclk setup at SS | 1882.35 ps, 50 ps uncertainty | met in the lane (included above) | lane-signoff-3 |
| hold at FF, func and shift | 10 ps uncertainty | lane +7.54 ps, top +8.47 ps | lane-signoff-3, core-signoff-2 |
| port budgets against the mean leaf clock | host 330 ps, DRAM 750 ps in and 420 ps out, loopback 470 ps, AHB 1.8 ns | no negative slack, port registers within 11.7 ps of the mean arrival (limit 30 ps) | core-signoff-2 |
| modes and corners | func and shift at SS, TT and FF, 5% OCV | no negative setup or hold slack anywhere | lane-signoff-3, core-signoff-2 |
| flat timing of the hierarchy | no negative slack | setup +95.6 ps at SS, hold +7.7 ps at FF | flat-3 |
| hclk skew across the hierarchy | 100 ps outside scheduled offsets | 19.6 ps at SS, 21.4 ps at FF | flat-3 |
| insertion at lane flops | 595 ps at SS | 584.9 to 598.9 ps, mean 590.5 ps | flat-3 |
| RAM clock offset | 100 to 120 ps early at SS, 30 ps or more at FF | 113.5 to 115.7 ps, 66.3 to 68.3 ps | flat-3 |
| hold buffers | under 8% of cell area per level | lane 2.50%, top 6.22% | flat-3 (own checks) |
| SLVT cells | at most 25% per level | lane 0.06%, top 3.79% | flat-3 (own checks) |
| static IR drop | 1.5% per level (3% in all) | lane 0.11%, top 1.24% | lane-signoff-4, core-signoff-2 |
| utilization at the floorplan | lanes 58%, top 52% | 57.9%, 52.4% | flat-3 (own checks) |
| channels between partitions | at most 12 um | 6.048 um | flat-3 (own checks) |
| die aspect | about 2.2:1 | 219.888 x 99.900 um, 2.20:1 | flat-3 (own checks) |
| layers | lanes M1 to M5, top to M7 | as specified, checked by sign-off | lane-signoff-3, core-signoff-2 |
| throughput | 1000 words or points per kcycle each | writes 1000, reads 1000, map points 1000 | bench `workload` |
| read latency | at most 14 hclk | 12.5 hclk worst | bench `workload` |
| size (planned cells) | lane 21,000, top 14,000 (estimates) | lane 8,439, top 22,334 | lane-signoff-3, core-signoff-2 |


## Status

The lane and the top are routed to GDS at full size, with their LEF and timing views, the skew schedule and the
hand-off constraints. The lane passed a whole run of the sign-off command (run lane-signoff-4: SIGNOFF PASS). The
top's last whole run (core-signoff-3) passed every check, levels and crossings included, but the comparison with the
recorded figures: its power (89.0 mW) had moved from the recorded 78.4 mW, because the run that recorded it counted no
lane power while the lane's run was still going. A power run with `--record` (core-power-1) measured 88.999 mW again
and renewed the record. No whole run of the top has yet said SIGNOFF PASS with the renewed record, so the top is not
signed off; `make signoff` is the next run. The own checks pass on the final layouts (flat-3).
`runs/signoff_final.rst` records these runs.

The write FIFO depth is 24. The outline is a die of 219.888 x 99.900 um (21,967 um2) with the four lanes of 35.856 x
80.730 um in PHY order on the south edge, 6.048 um channels, and the six RAMs in three columns of two in the west
(`runs/synthesis_cells.rst` derives it). RTL freeze: the RTL of commit `40e112d` is frozen with this outline; later
RTL changes need a reason from a report, a review or a failing test.

Open items:

- The top needs one whole run that says SIGNOFF PASS with the renewed power record.
- `limits_planned_cells` (a project row): the locked planned sizes are twice the specification's estimates, so the
  size check is judged against 28,000 and 42,000 cells, while the top's 22,334 cells would exceed 1.5 times its
  estimate of 14,000.

Known weaknesses, not hidden by any check:

- Hold at FF is the thinnest margin at both levels (7.5 ps in the lane, 8.5 ps at the top) and in the flat run
  (7.7 ps).
- The register insertion of the top lands within about 11 ps of 595 ps from one layout to the next, since the
  scheduling ECO can only resize the last buffer of the register chain.
- The RAM is a typical-only view with no layout, so every figure through the RAMs is an estimate.
- The lane's timing view gives recovery checks on its reset pins as single numbers, up to about 60 ps optimistic at
  high slew.
- Three mutants survive that change nothing the specification defines at the ports: the bridge's hold-off count after
  an hclk reset starting one cycle early, a write burst counter value that is never read outside its wait, and the
  scan bypass inverter, which the synchronizer's asynchronous clear makes redundant for the prover.
- The lane FIFO pointer assertions are not guarded against a start state that no reset has touched; the bench
  resets every domain before the first clock edge.
- Write-side nibble alignment between the two lanes of a rank is set again at each burst start and can move by one
  rclk between bursts, which the DRAM-side PHY's write levelling must absorb.
- IR drop is fed over each level's supply pins on its top layer, since the specification gives no bump or pad
  positions, so the figures leave out the package and the grid above M7.
- Both loopback stages are placed in the south margin, where the plan put the first one in the north strip.
- The specification gives no bound on the time a DRAM-side code takes to cross and be acknowledged, so the bench
  checks readiness after an rclk reset only relative to the PHY latency.


## Building and testing

The test command is `.ci/run`. It installs the Debian packages it uses and runs, from an empty `build/`, the lock,
design, testbench and mutant checks of the sign-off command, the testbench at write FIFO depths 8 and 16, the lane's
flow through global placement with its equivalence proof and a bad netlist, the early sign-off of both levels, and the
floorplan and flow checks with their bad cases.

| command | what it builds or runs |
|---|---|
| `make place` | synthesis, floorplan, scan swap, power grid, placement and scan stitch of both levels |
| `make mdb_lane-final mdb_lane-views` | the lane to GDS, with its LEF and one timing view per corner |
| `make mdb_core-final` | the top to GDS, with the skew schedule |
| `make bench` | the eleven testbench runs in the simulator |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each level, and the own checks |

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS at every level is
signed off. The synthesis, layout, simulation and equivalence tools, their versions and which one runs each step are
listed in `tools/README.rst`; everything that names them lives in `tools/`. The layout scripts in `flow/` use
OpenROAD's commands. `build/` is a working folder and is never committed.
