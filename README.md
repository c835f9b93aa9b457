# MDB core

The MDB core is the digital part of an MRDIMM data buffer in ASAP7. It carries one host byte at 8,500 MT/s
(64 bits per hclk at 1.0625 GHz) to and from two pseudo-ranks at 4,250 MT/s, and measures the data eye of every DQ
while the traffic runs: shadow samples are compared with the main samples, counted into six pass maps held in
128x64 register files, and a recentering controller steps the main delay codes toward the eye centre. The top,
`mdb_core`, holds the host interface, the rank mux, the maps, the recentering controller, an AHB-Lite register port
and a 144-bit loopback pipeline. Four copies of the hardened lane partition `mdb_lane` each serve one DRAM-side
nibble with read and write retiming FIFOs, bit-slip and a shadow comparator.

![Routed top of release 1.2, lanes in PHY order on the south edge and the RAM columns in the west](runs/pictures/mdb_core_r12_route.png)

The picture is the routed top of release 1.2 from the release run release-4 at `10fcfcc`, drawn by `flow/image.tcl`
and reduced to 800 pixels and 64 colours.

The specification is `doc/plan.rst` with the port and register contract in `doc/interface.rst`. The review tables
are in `doc/design_review.rst` and the hand-off notes in `doc/integration.rst`.

## Status

Release 1.2 is signed off: the lane and the top each give SIGNOFF PASS with the release bars from one clean `make
signoff` at `10fcfcc` (run release-4), the own checks and the hand-off checks pass, and the lane's final DEF is that
of release 1.1 byte for byte. Release 1.2 lays the top out again from the RTL of release 1.1 with a new hold plan:
its hold buffers fall from 4,292 (7.60% of its cell area at FF) to 1,118 (2.14%), its cell area from 4,838.3 to
4,570.5 um2 and its power from 90.28 to 89.29 mW, with the function of release 1.1 at every port and register.
Nothing is pending (`tb/pending` holds no row); the known weaknesses are listed below.

## Releases

Every release rebuilds from its own commit, in a fresh clone with an empty `build/`. The ECO of release 1.1 and its
patches stay at `720af75`, since `main` lays the top out again from `rtl/`. Each release commit carries a tag.

| release | commit | what it holds | rebuild |
|---|---|---|---|
| 1.0 | `2d133a6` (`v1.0`) | both levels laid out from `rtl/` | `git checkout v1.0 && make signoff SIGNOFF_FLAGS=--release` |
| 1.1 | `720af75` (`v1.1`) | the lane and top of release 1.0, and ECO 1 (map saturation flags) on the routed top | `git checkout v1.1 && make signoff SIGNOFF_FLAGS=--release` |
| 1.2 | `10fcfcc` (`v1.2`) | the lane of release 1.1, and the top laid out again from `rtl/`, which holds the RTL of release 1.1 | `git checkout v1.2 && make signoff SIGNOFF_FLAGS=--release` |

At both earlier commits `tb/` holds the bench of release 1.0, while the locked bench is now that of release 1.1, so
the sign-off command's lock check fails there (`signoff lock` at `2d133a6` and `720af75` finds `tb/mdb_model.sv`
and `tb/mdb_tb.sv` changed).

## Release 1.2

Release 1.2 was built and signed off at commit `10fcfcc` (tag `v1.2`). One `make signoff SIGNOFF_FLAGS=--release`,
in a fresh clone with an empty `build/` on 8 threads, built the lane to GDS with its views, found its final DEF byte
for byte that of release 1.1 (`signoff/mdb_lane.def.sha256`), laid the top out from synthesis to GDS, ran the
sign-off command with its release bars on both levels, ran the own checks and built and checked the hand-off views,
in 63 minutes with exit status 0 (run release-4, `runs/release.rst`). The commits after `10fcfcc` change documents
and run records only.

```
build/mdb_lane/final.def: OK
SIGNOFF PASS mdb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
SIGNOFF PASS mdb_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

`rtl/` and `tb/` hold the RTL and bench of release 1.1, and the ECO stage has left `main`. The hold plan
(*MDB core plan*, Hold plan) rests on a diagnosis of release 1.1's top (`runs/hold_recovery.rst`) and was reviewed
before the released layout by a reviewer who had no part in it (`doc/design_review.rst`, Hold plan review). In the flow, hold
repair alone takes the kit's HB delay cells, each stage repairs only the endpoints under its own margin (4 ps at the
clock tree, 0 at the global route, 6 ps after routing, from the measured gap between the flow's timing and
sign-off's), and the skew schedule pads a branch that lands more than 4 ps early. No port register is scheduled and
no RTL changed. `runs/hold_recovery.rst` gives the causes, the fixes, the runs and what failed on the way, with a
before-and-after table against release 1.1; `doc/integration.rst` says what changed for a chip team (new layout and
views of the top, chains 8 and 9 stitched again, the mean hclk leaf arrival 1.7 ps earlier at SS and 4.9 ps at FF).

| target of release 1.2 | limit | release 1.1 | release 1.2 (release-4) |
|---|---|---|---|
| hold buffers of the top at FF | at most 5.0% of its cell area | 4,292, 7.60% | 1,118, 97.64 um2, 2.14% (flat-8) |
| cell area of the top | at most 4,838.3 um2 (goal) | 4,838.34 um2 | 4,570.54 um2 (core-signoff-11) |
| power of the top in the workload at TT | at most 90.28 mW (goal) | 90.281 mW | 89.291 mW (core-signoff-11) |
| lane's final DEF | that of release 1.1 | n/a | byte for byte (`make check-lane-def`) |

Closed: every target of release 1.2 and every target of the specification at both levels (table below). Open:
nothing is pending. What release 1.2 gives up, each within its limit: hold at FF is met with +5.9 ps at the top and
+4.7 ps flat (release 1.1: +14.3 and +12.1 ps), the hclk port registers spread 20.9 ps around the mean leaf arrival
(13.4 ps), and SLVT cells rose from 3.74% to 5.77% of the top's cells.

## Release 1.1

Release 1.1 was built and signed off at commit `720af75` (tag `v1.1`). One `make signoff SIGNOFF_FLAGS=--release`,
in a fresh clone with an empty `build/`, rebuilt both levels of release 1.0 from synthesis to GDS, found both final
DEFs byte for byte those of release 1.0 (`signoff/release-1.0.sha256`), ran the ECO stage on the released top, ran
the sign-off command with its release bars on the three designs, ran the project's own checks on the lane and the
ECO'd top and built and checked the hand-off views of release 1.1 (run release-3, `runs/release.rst`). The commits
after `720af75` change documents and run records, and add the bench's bad cases of release 1.1 (`make
bench-eco1-bad`, run by CI and not by `make signoff`).

```
SIGNOFF PASS mdb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
SIGNOFF PASS mdb_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
SIGNOFF PASS mdb_core_eco1: 31 passed; not applicable: antenna, rebuilt, faults
```

The change (*MDB core interface*, Release 1.1): `MAP_STATUS[21:16]` shows which maps have written a count of 255
since their last clear, `STATUS[4]` is a W1C flag set when any of them rises, and `IRQ_ENABLE[4]` routes it to
`ahb_irq`. The specification change was reviewed before the RTL patch by a reviewer who had no part in it
(`doc/design_review.rst`, fifth table). The RTL and bench changes are patches in `eco/eco1/`, applied by make to
copies in `build/eco1/`, so `rtl/` and `tb/` are those of release 1.0. The ECO (`flow/eco1.tcl`) adds 289 cells by
query to `build/mdb_core/final.odb`, with no released cell moved or removed, and routes 485 released nets again; the
map loop keeps its slack (+109.5 ps against +108.8 ps). `runs/eco1.rst` records it with a before-and-after table.

Closed: every target of the specification at both levels in release 1.1, the ECO's own targets (no cell moved or
removed, 289 cells added against at most 384), the hand-off views of the ECO'd top, the skew schedule and the
hold-buffer shares. Open: nothing is pending; the known weaknesses are listed below.

## Release 1.0

Release 1.0 was built and signed off at commit `2d133a6` (tag `v1.0`). One `make signoff SIGNOFF_FLAGS=--release`,
in a fresh clone with an empty `build/`, rebuilt both levels from synthesis to GDS, ran the sign-off command with its
release bars on each level, ran the project's own checks and built and checked the hand-off views (run release-1,
recorded in `runs/release.rst`). The commits after `2d133a6` up to the work of release 1.1 change documents and run
records only.

```
SIGNOFF PASS mdb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
SIGNOFF PASS mdb_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

Every own check passed (run flat-5), and every hand-off view read back, with each hand-off SDC giving sign-off's
worst setup and hold slack at every mode and corner of both levels (run handoff-4). The layouts are byte for byte
those of the earlier clean run at `797b0a1` (lane-signoff-8, core-signoff-6, flat-4), whose figures the release run
repeated. The table below comes from the release run. Closed: every target of the specification at both levels, the
hand-off views, the skew schedule and the hold-buffer shares. Open: nothing is pending; the known weaknesses are
listed below.

Since the tag, every stage's content stamp also covers the constraint files that the mode constraints source, so a
change there reruns synthesis and every later stage; before, only the mode file and the routing stages counted them.
A rebuild with the new stamps gave the same final DEFs and lane views, byte for byte.

The RTL was frozen at commit `40e112d` with the outline and changed after the freeze for the findings of a review of
the first full pass (`doc/design_review.rst`, third and fourth tables): a deterministic write schedule, a tail cycle
for write bit-slip and a read capture of every cycle. Each change names its reason in the plan and in its commit.

## Targets and results

The table gives release 1.2, from the release run release-4: the lane (lane-signoff-12), the top (core-signoff-11)
and the own checks on both (flat-8). The figures of releases 1.0 and 1.1 stand in their records
(`runs/release.rst`), and `runs/hold_recovery.rst` sets release 1.1 and 1.2 side by side. Slack is the sign-off
command's, with its extracted parasitics and 5% derates, worst over func and shift.

| target | specification | measured | run |
|---|---|---|---|
| hclk setup at SS | 941.18 ps, 30 ps uncertainty | lane +180.7 ps, top +114.8 ps | lane-signoff-12, core-signoff-11 |
| rclk setup at SS | 1882.35 ps, 50 ps uncertainty | met in the lane (included above) | lane-signoff-12 |
| hold at FF | 10 ps uncertainty | lane +10.8 ps, top +5.9 ps, flat +4.7 ps | lane-signoff-12, core-signoff-11, flat-8 |
| modes and corners | func and shift at SS, TT and FF, 5% OCV | no negative setup or hold slack anywhere | lane-signoff-12, core-signoff-11 |
| port budgets against the mean leaf clock | host 330 ps, DRAM 750 ps in and 420 ps out, loopback 470 ps, AHB 1.8 ns | no negative slack, hclk port registers within 20.9 ps of the mean arrival (limit 47.1 ps) | core-signoff-11 |
| flat timing of the hierarchy | no negative slack | setup +113.6 ps at SS, hold +4.7 ps at FF | flat-8 |
| hclk skew across the hierarchy | 100 ps outside scheduled offsets | 29.6 ps at SS, 29.4 ps at FF | flat-8 |
| insertion at lane flops | 595 ps at SS | 593.9 to 607.9 ps, mean 599.6 ps | flat-8 |
| RAM clock offset | 100 to 120 ps early at SS, 30 ps or more at FF | 109.1 to 111.0 ps at SS, 59.3 to 61.2 ps at FF | flat-8 |
| hold buffers | under 8% of cell area per level at FF, at most 5.0% at the top from release 1.2 | lane 3.89%, top 2.14% | flat-8 |
| SLVT cells | at most 25% per level | lane 0.25%, top 5.77% | flat-8 |
| static IR drop | 1.5% per level (3% in all) | lane 0.11%, top 1.24% | lane-signoff-12, core-signoff-11 |
| utilization at the floorplan | lanes 58%, top 52% | lane 59.7%, top 52.2% | flat-8 |
| channels between partitions | at most 12 um | 6.048 um | flat-8 |
| die | about 2.2:1, the frozen outline (2,895 and 21,967 um2) | 219.888 x 99.900 um (2.20:1), lanes 35.856 x 80.730 um | core-signoff-11 |
| layers | lanes M1 to M5, top to M7 | as specified | lane-signoff-12, core-signoff-11 |
| throughput | 1000 words or points per kcycle each | writes 1000, reads 1000, map points 1000 | both runs, bench `workload` |
| read latency | at most 14 hclk | 12.5 hclk worst | both runs, bench `workload` |
| size | at most twice the planned 8,500 and 22,500 cells | lane 8,294, top 21,976 | lane-signoff-12, core-signoff-11 |
| cell area and power of the top | at most 4,838.3 um2 and 90.28 mW (goals of release 1.2) | 4,570.54 um2, 89.291 mW | core-signoff-11 |
| coverage, mutants | sign-off's bars | lane lines and branches 100%, mutants 90% (27 of 30) and 95% in control logic; top lines 99.8% and branches 99.8%, mutants 96.7% (29 of 30) and 100% in control logic | lane-signoff-12, core-signoff-11 |

## Open items and known weaknesses

`tb/pending` holds no row. `make handoff` builds the hand-off views (GDS, LEF, Liberty at three corners, netlists,
SPEF, plain SDC for both modes at three corners, and the skew schedule) from the lane and the top in `build/`, and
`make check-handoff` reads them back. In release 1.2 every hand-off SDC gave sign-off's worst setup and hold slack in
a plain timer (`runs/release.rst`, `doc/integration.rst`). The views of releases 1.0 and 1.1 build at their commits.

Nothing below is hidden by a check:

- Release 1.2: hold at FF is the thinnest margin (lane +10.8 ps, top +5.9 ps, flat +4.7 ps). The top's repair
  margins are set from the measured gap between the flow's timing and sign-off's (0.1 ps) and flat timing's (3.3 ps),
  so that no endpoint is padded beyond need. A later change that moves the lane's views or the extraction by more
  than some 5 ps needs the margins set again. The hold at the RAM inputs fell from +35.2 ps to +15.9 ps at FF for
  the same reason.
- Release 1.2: the hclk port registers spread 20.9 ps around the mean leaf arrival at FF (13.4 ps in release 1.1,
  limit 47.1 ps), and the top's worst setup path at SS is an `lbt_in` port path through delay cells (+114.8 ps).
- Release 1.2: the DRAM inputs keep 520 delay cells (49.22 um2), since the top times them from the rclk port and the
  lane's view asks 31 ps of hold at its `dq_` pins on average; only a change of the lane's layout would remove them.
- Release 1.2: the router's repair at the global route buffers 2,564 nets that run into or over the lanes and RAMs
  for slew and capacitance, 3,591 cells in all against 2,263 in release 1.1. No limit of the specification asks for
  them, and the repair was left on.
- Release 1.2: the release run's top was not compared byte for byte with layout-4, on which the flow was tuned, since
  layout-4's build was not kept; their flow figures are equal. A rebuild of release 1.1 at `v1.1` gave the lane's
  views and the top's LEF abstract byte for byte equal to release 1.2's (`runs/release.rst`, Release 1.1 rebuilt
  beside it).
- At `v1.1`, `make handoff` alone from an empty `build/` stops once the top is laid out (no rule for the top's
  `scan_chains.txt`), and a second `make handoff` goes on. The release's rebuild command, `make signoff`, did not
  stop there in release-3; it was not run again at `v1.1`.
- The register insertion of the top lands within about 11 ps of 595 ps from one layout to the next, since the
  scheduling ECO can only resize the last buffer of the register chain. In release 1.2 the lanes' registers land at
  599.6 ps on average in flat timing at SS, behind one padding buffer that the schedule put on their branch.
- The RAM is a typical-only view with no layout, so every figure through the RAMs is an estimate, power and IR drop
  included.
- The Liberty views of both levels are written from the flow's own extraction, which is not sign-off's. Timed with
  an extraction by the same tool, the lane read 174.1 ps of setup slack at SS against sign-off's 180.7 ps (run
  handoff-1). The difference per arc of the views was not measured.
- The lane's timing views give recovery on its reset pins as one figure at an ideal edge, up to 65 ps optimistic at
  the pins' slew limit; the flat run times those checks through the lane netlist instead (`doc/integration.rst`).
- Mutants that survive and that no port can show, each reasoned and not proved by a tool except the first: the reset
  synchronizer's bypass inverter held at 1 (proved equal by `make reset-sync-equiv`); the reset value of the lane's
  hclk slot count (any value gives the same schedule, since the lane clock side aligns to it); a bit of the lane clock
  side's step compare (it only delays the alignment by up to four cycles, onto the same count); the lane clock side's
  slot count reset branch (the count follows the synchronized value during link reset through its running flag
  anyway); and the top's late flag register reset to the value it already has.
- Write levelling must be trained again after every reset of a lane or of the hclk domain, since the offset between
  the two lanes of a rank is set anew at each reset (below one rclk). rclk may wander by the plan's drift margins
  from the lane's last reset, and a sustained frequency offset is outside the design.
- The two lanes of a rank must capture a read word within 2 rclk of each other; the figure is derived from the read
  FIFO depth, and only a lead of 6 rclk was seen to fail in the bench.
- The lane's starting utilization is 59.7% against the specification's 58%: the outline was frozen with the RTL at
  57.9%, and the slot stamps of the write schedule added cells after the freeze. The floorplan check's tolerance
  passes it.
- A depth-8 build carries the line rate only with `wr_latency` 1, without drift margin, and drops words of host bursts
  to one rank; the chosen depth is 24.
- The lane FIFO pointer assertions are not guarded against a start state that no reset has touched; the bench resets
  every domain before the first clock edge.
- IR drop is fed over each level's supply pins on its top layer, since the specification gives no bump or pad
  positions, so the figures leave out the package and the grid above M7.
- The specification gives no bound on the time a DRAM-side code takes to cross and be acknowledged, so the bench
  checks readiness after an rclk reset only relative to the PHY latency.
- The detailed router repeats at a fixed thread count here, but route.tcl calls it again when violations remain.
- Release 1.1: the sign-off command's mutant draw on the patched RTL fell on no line of the change. `make
  bench-flags-bad` breaks the flag logic in `rtl/` in 14 ways (`tests/cases/saturation_*.sed`, named `eco1_*.sed`
  in release 1.1) and the bench catches 12 of them.
  Two are listed misses that no port can show, by reasoning and not by proof: the flag cleared one cycle after the
  clear starts (a read would have to start two hclk cycles after the `MAP_CLEAR` write, and accesses start at
  least one fclk apart), and `STATUS[4]` raised by a point written in the cycle in which its map's clear starts
  (which cannot occur, since a clear is refused while its map is busy). The four-state reset check fails on a flag
  without reset (`make check-reset-x-bad`).
- Release 1.1: a map run before its first clear leaves `STATUS[4]` unknown in four-state simulation, since its set
  term reads the unknown RAM contents; the bench accepts it there and the specification leaves the counts undefined.
- Release 1.1: the exact clear window (clearing from s + 3 to s + 130) is checked only at its end and by the rule
  that no read shows a map both clearing and saturated, since no second access can start a few cycles after the
  clear's.
- Release 1.1: the floorplan check reads the placement of release 1.0, which the ECO leaves as it is; the new cells
  are judged by the sign-off command's placement and frozen checks. The ECO's repair buffered 79 changed or new nets
  for wire length and slew. Since release 1.2 the top is laid out again, and the floorplan check reads its own
  placement.

## Building and testing

The test command is `.ci/run`. It installs the Debian packages it uses and runs, from an empty `build/`, the lock,
design, testbench, coverage and mutant checks of the sign-off command on the top, the testbench at write FIFO depths
8 and 16, its early hold-off bad case, the testbench on the 14 broken copies of the saturation flag logic, the reset
synchronizer bypass proof and its bad case, the lane's flow through global placement with its equivalence proof and a
bad netlist, the early sign-off of both levels, and the floorplan and flow checks with their bad cases. At
`10fcfcc` it passed in 17 minutes (1,041 s) with an empty `HOME` on 4 threads, beside the release run on 8, and at
`3409435` (the same build files) in 15 minutes (923 s) with nothing else running.

`make signoff` builds the lane to GDS with its views, checks that the lane's final DEF is that of release 1.1 byte for
byte, builds the top to GDS, runs the sign-off command on both levels, then the own checks, the hand-off views with
their checks and the top's diagnosis (`make diagnosis`: hold buffers by endpoint group, cells by origin per stage and
power by class, in `build/mdb_core/reports/diagnosis`). A step that fails does not stop the next, and the exit status is nonzero if any step failed.

| command | what it builds or runs |
|---|---|
| `make place` | synthesis, floorplan, scan swap, power grid, placement and scan stitch of both levels |
| `make mdb_lane-final mdb_lane-views` | the lane to GDS, with its LEF and one timing view per corner |
| `make check-lane-def` | the lane's final DEF in `build/` against that of release 1.1 (`signoff/mdb_lane.def.sha256`) |
| `make mdb_core-final` | the top to GDS, with the skew schedule |
| `make bench` | the twelve testbench runs in the simulator, on `rtl/` and `tb/` |
| `make bench-flags-bad` | the bench on 14 broken copies of the saturation flag logic, two of them listed misses |
| `make check-own`, `make check-own-bad` | the project's own checks on the lane and the top, and their bad cases |
| `make handoff`, `make check-handoff`, `make check-handoff-bad` | the hand-off views in `build/handoff`, their read-back check, and its bad cases |
| `make diagnosis` | the top's hold buffers by endpoint group, its cells by origin and its power by class (power after the top's sign-off run) |
| `make signoff` | the lane and its DEF check, the top, the sign-off command on each level, the own checks, the hand-off views with their checks and the top's diagnosis (`SIGNOFF_FLAGS=--release` for a release) |

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS at every level is
signed off. The synthesis, layout, simulation and equivalence tools, their versions and which one runs each step are
listed in `tools/README.rst`; everything that names them lives in `tools/`. The layout scripts in `flow/` use
OpenROAD's commands. `build/` is a working folder and is never committed.
