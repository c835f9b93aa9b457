# MDB core

The MDB core is the digital part of an MRDIMM data buffer in ASAP7. It carries one host byte at 9,600 MT/s
(64 bits per hclk at 1.2 GHz) to and from two pseudo-ranks at 4,800 MT/s, and measures the data eye of every DQ
while the traffic runs: shadow samples are compared with the main samples, counted into six pass maps held in
128x64 register files, and a recentering controller steps the main delay codes toward the eye centre. The top,
`mdb_core`, holds the host interface, the rank mux, the maps, the recentering controller, an AHB-Lite register port
and a 144-bit loopback pipeline. Four copies of the hardened lane partition `mdb_lane` each serve one DRAM-side
nibble with read and write retiming FIFOs, bit-slip and a shadow comparator. The specification's grade is
8,500 MT/s (hclk at 1.0625 GHz); releases 1.3 and 1.4 run the core at 9,600 MT/s and meet 8,500 MT/s as well.
Since release 1.4 the core carries spare cells and a metal revision byte in its base layers, and hands off the top
with ECO 2, a change made in metal alone. Release 1.5 wires the top's spare flops for such a change. Release 1.6 adds a derivative top, `mdb_core_c16`, with
16-bit map counts in twelve register files, built from the same sources. Release 1.8 mends the lane's DRAM-side code
crossing across an hclk reset, and release 1.10 its write slot count across a short hclk reset, each laying every
level out again on the new lane.

![Routed top of release 1.10 with ECO 2, lanes in PHY order on the south edge and the RAM columns in the west](runs/pictures/mdb_core_r110_route.png)

The picture is the routed top of release 1.10 with ECO 2 from run layout-r110-2 (the layout that release-12 rebuilt),
drawn by `flow/image.tcl` and reduced to 800 pixels and 64 colours.

The specification is `doc/plan.rst` with the port and register contract in `doc/interface.rst`. The review tables
are in `doc/design_review.rst` and the hand-off notes in `doc/integration.rst`.

## Status

Release 1.10 is signed off. One clean `make -k signoff SIGNOFF_FLAGS=--release` at the release commit `b590d33` (run
release-12, fresh clone, 8 threads, 81 minutes) built the mended lane, the base top, the top with ECO 2 and the
derivative, found all eight final DEF and GDS files as recorded, gave SIGNOFF PASS for `mdb_lane`, `mdb_core`,
`mdb_core_eco2` and `mdb_core_c16` at 9,600 MT/s with the grade's goals, ECO 2's frozen layers and the derivative's
frozen outline, passed the slack checks at 8,500 MT/s and every one of the project's own checks, and exited with
status 0. `tb/pending` holds no row. Releases 1.8 and 1.9 were not signed off, since three own checks failed there.
The figures below come from release-12 at `b590d33`.

## Releases

Every release rebuilds from its own commit, in a fresh clone with an empty `build/`. The ECO of release 1.1 and its
patches stay at `720af75`, since `main` lays the top out again from `rtl/`. Each release commit carries a tag.

| release | commit | what it holds | rebuild |
|---|---|---|---|
| 1.0 | `2d133a6` (`v1.0`) | both levels laid out from `rtl/` | `git checkout v1.0 && make signoff SIGNOFF_FLAGS=--release` |
| 1.1 | `720af75` (`v1.1`) | the lane and top of release 1.0, and ECO 1 (map saturation flags) on the routed top | `git checkout v1.1 && make signoff SIGNOFF_FLAGS=--release` |
| 1.2 | `10fcfcc` (`v1.2`) | the lane of release 1.1, and the top laid out again from `rtl/`, which holds the RTL of release 1.1 | `git checkout v1.2 && make signoff SIGNOFF_FLAGS=--release` |
| 1.3 | `fcdc7ea` (`v1.3`) | the 9,600 MT/s grade: the lane of release 1.2, and the top laid out again at 1.2 GHz from the same RTL | `git checkout v1.3 && make signoff SIGNOFF_FLAGS=--release` |
| 1.4 | `e3179b8` (`v1.4`) | superseded, not signed off: spare cells and a metal revision byte in the base layers: the lane of release 1.3 with spares in its free sites, the top laid out again with its spares; and ECO 2 in metal alone on the base's routed top | `git checkout v1.4 && make signoff SIGNOFF_FLAGS=--release` |
| 1.5 | `a41c7e4` (`v1.5`) | the lane of release 1.4, the top laid out again with a bounded scan enable tree and spare flops wired to hclk, reset and scan, and ECO 2 made again on it in M2 to M5 | `git checkout v1.5 && make signoff SIGNOFF_FLAGS=--release` |
| 1.6 | `36a9bcb` (`v1.6`) | release 1.5's three layouts byte for byte, and the derivative `mdb_core_c16` (16-bit map counts, twelve register files, ECO 2's function) laid out from the same sources | `git checkout v1.6 && make signoff SIGNOFF_FLAGS=--release` |
| 1.7 | `59bdef5` (`v1.7`) | release 1.6's four layouts byte for byte, with the interface, plan and integration notes corrected | `git checkout v1.7 && make signoff SIGNOFF_FLAGS=--release` |
| 1.8 | `6fcfc7a` (`v1.8`) | the lane with the sent codes held through either reset, laid out again, and the base top, the top with ECO 2 and the derivative laid out again on it; not signed off (three own checks fail) | `git checkout v1.8 && make signoff SIGNOFF_FLAGS=--release` |
| 1.9 | `efdb9ad` (`v1.9`) | release 1.8's four layouts byte for byte, with one sentence of the interface corrected; not signed off (three own checks fail) | `git checkout v1.9 && make -k signoff SIGNOFF_FLAGS=--release` |
| 1.10 | `b590d33` (`v1.10`) | the lane with the write slot count held through a short hclk reset, laid out again, and the base top, the top with ECO 2 and the derivative laid out again on it; signed off | `git checkout v1.10 && make -k signoff SIGNOFF_FLAGS=--release` |

At `2d133a6` and `720af75` `tb/` holds the bench of release 1.0, while the locked bench is now that of release 1.1, so
the sign-off command's lock check fails there (`signoff lock` at `2d133a6` and `720af75` finds `tb/mdb_model.sv`
and `tb/mdb_tb.sv` changed). At `10fcfcc` it passes. Rebuilt from a fresh clone at `10fcfcc` on 8 threads during
release 1.3's work, both levels' final DEFs were release 1.2's (`signoff/release-1.2.sha256`), those of its release
run release-4.

## Release 1.10

Release 1.10 was built at commit `b590d33` (tag `v1.10`) by run release-12 (81 minutes, with CI run ci-24 beside it,
passed in 26.5 minutes):

```
build/mdb_lane/final.def: OK        (and the seven other DEF and GDS files)
SIGNOFF PASS mdb_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
SIGNOFF PASS mdb_core: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
SIGNOFF PASS mdb_core_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
SIGNOFF PASS mdb_core_c16: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
EXIT 0
```

- Function (`doc/interface.rst`, Write latency; `doc/plan.rst`): the lane's rclk copy of the write slot count is held
  through the link reset, so an `hrst_n` pulse shorter than one hclk can no longer start the lane count one slot
  early. `host_resets` sweeps such pulses around the count's wrap at four rclk phases in every lane, with short
  `rrst3_n` pulses as well; on release 1.8's lane it fails with d down to 0.56 rclk (`runs/slot_reset.rst`).
- Lane: laid out again with release 1.8's settings: 3.111 mW (goal 3.152 mW), setup +42.2 ps at SS, hold +11.2 ps at
  FF, +150.0 ps at 8,500 MT/s.
- Tops: the hclk inputs of the base are repaired to 8 ps more hold than its other endpoints (flat hold +6.0 ps, where
  release 1.8 read -2.4 ps), spare groups are placed 2 um inside the reach (farthest cell 22.1 um), the derivative's
  RAM leaves are sized instead of padded (RAM pins 107.7 to 116.3 ps early), the base routes its map flag nets below
  M6, and ECO 2 routes without moving any wire on M6 or above. Setup at SS +13.6 ps (base), +13.2 ps (ECO 2), +26.9
  ps (derivative), the base's and ECO 2's on `lbt_in`; hold at FF +5.8, +5.8 and +5.5 ps.

## Release 1.9

Release 1.9 (commit `efdb9ad`, tag `v1.9`) changes one sentence of the interface (*MDB core interface*, Release 1.1,
Timing): the bridge waits for the acknowledge of an earlier transfer only where that transfer crossed to hclk and ended
with OKAY. After a two-cycle ERROR the transfer sampled at the edge that ends it takes no extra wait state. Its release
run release-11 (85 minutes, fresh clone, 8 threads, with `make -k` so that every own check ran) gave what release-10
gave: all eight final DEF and GDS files as recorded, SIGNOFF PASS on the four configurations with the same figures,
and exit status 2 from the three own checks of `tb/pending` (`runs/release.rst`). CI run ci-23 passed in 26 minutes
beside it. Release 1.9 is not signed off.

## Release 1.8

Release 1.8 was built at commit `6fcfc7a` (tag `v1.8`) by run release-10 (74 minutes, with CI run ci-22 beside it,
passed in 20.5 minutes):

```
build/mdb_lane/final.def: OK
build/mdb_core/final.def: OK
build/mdb_core_eco2/final.def: OK
build/mdb_core_c16/final.def: OK
build/mdb_lane/final.gds: OK
build/mdb_core/final.gds: OK
build/mdb_core_eco2/final.gds: OK
build/mdb_core_c16/final.gds: OK
SIGNOFF PASS mdb_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
SIGNOFF PASS mdb_core: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
SIGNOFF PASS mdb_core_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
SIGNOFF PASS mdb_core_c16: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
FAIL hold func fast: WNS -2.4 ps, TNS -34.3 ps, limit 0 ps
```

- Function (`doc/interface.rst`, Resets of one domain; `doc/plan.rst`, DRAM-side code crossing): the lane's sent
  codes take no reset and are not loaded while either domain is in reset, so an `hrst_n` fall can no longer change
  them while the rclk side loads them. The rclk copy of `LANE_SLIP` and `LANE_TIMING` is held at its reset values
  through the rclk link reset. An assertion in `lane_regs` checks that the sent codes never change while a load is
  possible, and `host_resets` sweeps an `hrst_n` fall across a code send of lane 0; with release 1.7's `lane_regs`
  that run fails on the assertion (`runs/code_reset.rst`).
- Lane: laid out again with a clock tree skew limit of 41 ps, at which the tree builder builds a plain balanced tree:
  3.091 mW in the workload (goal 3.152 mW), setup +18.2 ps at SS, hold +8.6 ps at FF, +126.0 ps at 8,500 MT/s.
- Tops: the base's rows stop 1.08 um from the register files, so that a file pin beside the rails' vias can be
  reached; ECO 2 holds its nets to M2 to M5 and keeps its frozen layers. Setup at SS +21.4 ps (base), +21.3 ps (ECO
  2), +32.6 ps (derivative); hold at FF +5.3, +5.3 and +5.7 ps; 8,500 MT/s +129.1 ps (ECO 2) and +140.4 ps
  (derivative); power 96.708 mW (base, goal 100.85 mW) and 167.8 mW (derivative); cell area 4,463.4 um2 (goal 4,838.3
  um2) and 5,187.6 um2.
- Own checks in r18-signoff-3 on the same layouts: flat setup +12.9 ps at SS for both tops; flat hold at FF -2.4 ps
  on the base (fail) and +6.1 ps on the derivative; hclk skew 24.7 ps at SS and 37.2 ps at FF over 13,504 registers
  (derivative 21.3 and 26.7 ps); lane registers 585.0 to 602.1 ps at SS, mean 591.7 ps; RAM clock pins 111.8 to 113.9
  ps early at SS on the base and 97.6 to 114.9 ps on the derivative (fail); hold buffers 3.91% of the lane's cell
  area, 2.56% of the top's and 1.91% of the derivative's; SLVT 0.08%, 5.85% and 2.56%; the base's spare reach 25.8 um
  (fail) and the derivative's 21.8 um.
- Bench: lane mutants 27 of 30 and 19 of 20, base top 29 of 30 and 20 of 20 (release-10); coverage as in release 1.7.

Closed: the code crossing across an hclk reset, and the derivative's spare reach. Release 1.8 was not signed off: the
three own checks above failed, and release 1.10 closed them.

## Release 1.7

Release 1.7 (commit `59bdef5`, tag `v1.7`) changes documents only: five statements of the interface, the plan and the
integration notes that the design did not meet are corrected, among them the AHB wait states at 9,600 MT/s and the
sweep length of the recentering controller, and eight gaps are closed, among them the cycle from which a
`HOST_TIMING` write tags host words and the bound on the resend's `code_ack` after a reset. Its release run
release-9 (78 minutes, fresh clone, 8 threads) gave what release 1.6's gave: all eight final DEF and GDS files as
recorded, SIGNOFF PASS on the four configurations with the same figures, and exit status 2 from the derivative's
spare reach (`runs/release.rst`).

## Release 1.6

Release 1.6 was built at commit `36a9bcb` (tag `v1.6`). One `make signoff SIGNOFF_FLAGS=--release`, in a fresh clone
with an empty `build/` on 8 threads, rebuilt release 1.5's lane, base top and ECO'd top, built the derivative
`mdb_core_c16` to GDS with its views, checked all eight final DEF and GDS files against `signoff/*.sha256`, ran the
sign-off command with its release bars on the four configurations, timed the lane, the ECO'd top and the derivative
at 8,500 MT/s, ran the own checks on all levels, wrote the diagnosis and built and checked the hand-off views of both
tops (run release-8, `runs/release.rst`). It took 78 minutes and exited with status 2 (the derivative's spare check, below):

```
build/mdb_lane/final.def: OK
build/mdb_core/final.def: OK
build/mdb_core_eco2/final.def: OK
build/mdb_core_c16/final.def: OK
build/mdb_lane/final.gds: OK
build/mdb_core/final.gds: OK
build/mdb_core_eco2/final.gds: OK
build/mdb_core_c16/final.gds: OK
SIGNOFF PASS mdb_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
SIGNOFF PASS mdb_core: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
SIGNOFF PASS mdb_core_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
SIGNOFF PASS mdb_core_c16: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
```

- Derivative (`doc/plan.rst`, Derivative with 16-bit map counts; `doc/interface.rst`, Derivative mdb_core_c16):
  four 16-bit per-DQ counts per point, saturating at 65,535, in two `fakeregfile_128x64` per map with a 128-bit
  accumulate pipeline of the base's three stages. The define `MDB_C16` on the sources of ECO 2 builds it; without
  the define the synthesized base, lane and ECO 2 netlists are byte for byte those of release 1.5. `ID` reads
  0x4D444332, and a map occupies 2 KB of the register map.
- Its plan was reviewed before its RTL (`doc/design_review.rst`, Derivative review): eight findings, among them the
  RAM arrangement (three high in two column pairs, full core height), the select fan-out of the map loop and the
  point written in the cycle of an hclk reset, which also corrects the base's interface text.
- First synthesis: 26,160 standard cells (plan corrected to 26,200 cells, ceiling 49,000). Outline solved from it and
  frozen: 241.056 x 109.890 um (2.19:1, 52.0% at the floorplan), a `die_area_um2` goal in
  `signoff/mdb_core_c16.toml`. No logic path came within 5% of the period at placement; the map loop has +128 ps of
  setup at SS with the RAM offset.
- Layout (`runs/c16_layout.rst`, picture `runs/pictures/mdb_core_c16_route.png`): the east RAM pair had to stand on
  the west pair's routing grid for the router to reach its pins, and the RAM clock branch hangs each column pair on a
  buffer of its own with padded early leaves, so the 24 RAM clock pins stand 102.5 to 116.7 ps early at SS.
- Bench: one source runs both tops. The derivative's runs check saturation at exactly 65,535, reads of every point
  and half, back-to-back points to one point, one word and alternate register files, and a clear cut by `hrst_n`
  in both register files; `make c16-bench-bad` breaks the accumulator two ways. Sign-off's draw catches 30 of 30
  mutants and 20 of 20 in control logic on the derivative.
- Release 1.5's bench gaps are closed: the tests for lane 0's point history address and a recentering fail bit are
  in the bench, and the draws with seeds 1 and 2 on the base and the ECO 2 RTL catch 26, 27, 26 and 28 of 30 and
  19, 20, 19 and 20 of 20 in control logic (runs mutants-1 to mutants-4, `runs/mutants.rst`).
- Own checks take the derivative with their bad cases where the rules change (floorplan with its register file
  pairs, hold and SLVT shares, four-state reset without ECO 2, spares with a cut revision bit, flat timing with a
  late RAM leaf), and flat timing now runs at TT as well as SS and FF for both tops.
- CI takes the derivative's design, bench, coverage and mutants, its synthesis, placement, early sign-off and
  floorplan check (run ci-20: 22.6 minutes).

| goal or target | bound | base with ECO 2 (release 1.5 layout) | derivative `mdb_core_c16` |
|---|---|---|---|
| hclk and rclk periods | at most 0.83334 and 1.66667 ns | 0.83333 and 1.66666 ns | 0.83333 and 1.66666 ns |
| setup at SS, 9,600 MT/s | no negative slack | +30.0 ps | +37.5 ps |
| hold at FF | no negative slack | +4.1 ps | +4.7 ps |
| setup at SS, 8,500 MT/s | no negative slack | +137.9 ps | +145.4 ps |
| die | the frozen outline | 21,967 um2 | 26,490 um2 (goal at most 26,490) |
| cell area of the top | base at most 4,838.3 um2, no goal for the derivative | 4,413.6 um2 | 5,161.6 um2 |
| power in the workload at TT | base at most 100.85 mW, no goal for the derivative | 97.248 mW | 167.9 mW (twelve register files at 5 mW) |

Closed: every target of the specification at every level, the derivative included, and release 1.5's open bench
gaps and targets table. Open: the derivative's spare reach (one cell at 25.8 um against 25.0 um; every other own
check passed, the spare check's other items included), and the weaknesses listed below under release 1.6.

## Release 1.5

Release 1.5 was built at commit `a41c7e4` (tag `v1.5`). One `make signoff SIGNOFF_FLAGS=--release`, in a fresh clone
with an empty `build/` on 8 threads, built the lane, the base top and the top with ECO 2 to GDS with their views,
checked the final DEF and GDS files against `signoff/*.sha256`, ran the sign-off command with its release bars on
the three, timed the lane and the ECO'd top at 8,500 MT/s, ran the own checks, wrote the diagnosis and built and
checked the hand-off views (run release-7, `runs/release.rst`). It took 47 minutes and exited with status 0:

```
build/mdb_lane/final.def: OK
build/mdb_core/final.def: OK
build/mdb_core_eco2/final.def: OK
build/mdb_lane/final.gds: OK
build/mdb_core/final.gds: OK
build/mdb_core_eco2/final.gds: OK
SIGNOFF PASS mdb_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
SIGNOFF PASS mdb_core: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
SIGNOFF PASS mdb_core_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
```

- Scan enable slew (`runs/scan_enable.rst`): the flow's timer gave no slew to the output of a cell whose input is
  held constant by case analysis, so its repair never saw the scan enable tree, which `func` holds at 0. Lifting the
  case analysis on `scan_en` alone in the flow's session reads 374.6 ps where sign-off reads 375.4 ps. Repair now
  lifts the constant inputs while it runs, and the tree is built in clusters bounded in loads and span per level
  with drivers sized for their estimated load, checked by `scripts/check_floorplan.tcl`. No net of the top exceeds
  200 ps at SS in sign-off's figure, and the worst scan enable pin is 131.1 ps, 128.9 ps under the 260 ps target.
- Spare flops: the top's spare flops hang on hclk leaves, take the synchronized hclk reset, and its scan spares sit
  on the scan enable tree and a chain with a reset gate of their own, held so by `scripts/check_spares.py`. The lane's
  spare flops keep their clock pins tied, which limits a lane ECO (`doc/integration.rst`).
- ECO 2 (`runs/eco2.rst`) takes 48 spares, changes 86 nets (48 of the base) and eight masks, M2 to M5 and V1 to V4.
  Its frozen table keeps the clock tree and holds V5, M6, V6 and M7, and counts no cell removed. The two cells that
  release 1.4 counted as removed were revision tie cells left with no net, now kept on their own.
- GDS files are written with zero time stamps, and `make check-sums` compares the final DEF and GDS of all three
  layouts with their recorded sums.
- A `MAP_CLEAR` whose answer is still crossing when `hrst_n` falls has one reading (*MDB core interface*, Release
  1.4), tested at its exact cycles in the patched bench, with a bad case in CI.
- Setup at SS (`runs/setup_r14.rst`): release 1.4 lost its slack on the `lbt` input stage alone, through hold cells
  stacked after the rebuilt clock tree and AND gates no longer in SLVT. The base top now has +31.3 ps against +38.4
  ps in release 1.3. Larger setup margins (layout-15) gave +39.0 ps but routed the inputs of ECO 2's product terms on
  M6, so ECO 2 would have changed M6, and layout-14 was kept.

| goal of release 1.5 | bound | release 1.4 (release-6) | release 1.5 (release-7) |
|---|---|---|---|
| hclk period | at most 0.83334 ns | 0.83333 ns | 0.83333 ns, all three |
| rclk periods | at most 1.66667 ns | 1.66666 ns | 1.66666 ns |
| power of the top in the workload at TT | at most 100.85 mW | base 96.651 mW, ECO 2 96.662 mW | base 97.246 mW, ECO 2 97.248 mW |
| power of the lane in the workload at TT | at most 3.152 mW | 3.147 mW | 3.147 mW |
| cell area of the top | at most 4,838.3 um2 | 4,430.3 um2 | 4,413.6 um2, both |
| cell area of the lane | at most 1,934.3 um2 | 1,871.2 um2 | 1,871.2 um2 |
| setup at SS, 9,600 MT/s | no negative slack | lane +72.9 ps, base +7.3 ps, ECO 2 +6.7 ps | lane +72.9 ps, base +31.3 ps, ECO 2 +30.0 ps |
| flat setup at SS and hold at FF | no negative slack | +3.3 ps, +6.1 ps | +25.6 ps, +6.1 ps |
| hold at FF | no negative slack | lane +10.9 ps, base +5.3 ps, ECO 2 +5.6 ps | lane +10.9 ps, base +4.1 ps, ECO 2 +4.1 ps |
| slew at SS | at most 320 ps, scan enable at most 260 ps | 23 scan enable pins up to 375 ps | met, worst scan enable pin 131.1 ps |
| setup at SS, 8,500 MT/s | no negative slack | lane +180.7 ps, ECO 2 +114.5 ps | lane +180.7 ps, ECO 2 +137.9 ps |
| ECO 2 | metal and vias only, clock tree kept | twelve masks, clock tree not frozen | eight masks (M2 to M5, V1 to V4), clock tree, V5, M6, V6 and M7 frozen; 0 cells added, removed, moved or resized |

Closed: every goal of release 1.5 and every target of the specification, the scan enable slew among them. Open:
the weaknesses listed below under release 1.5.

## Release 1.4

Release 1.4 was built at commit `e3179b8` (tag `v1.4`). One `make signoff SIGNOFF_FLAGS=--release`, in a fresh clone
with an empty `build/` on 8 threads, built the lane, the base top and the top with ECO 2 to GDS with their views,
checked all three final DEFs against `signoff/*.def.sha256`, ran the sign-off command with its release bars and the
grade's goals on the three, timed the lane and the ECO'd top at 8,500 MT/s, ran the own checks on the ECO'd top,
wrote the diagnosis and built and checked the hand-off views (run release-6, `runs/release.rst`). It took 82
minutes and exited with status 1, because two of the three levels fail one check:

```
build/mdb_lane/final.def: OK
build/mdb_core/final.def: OK
build/mdb_core_eco2/final.def: OK
SIGNOFF PASS mdb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
SIGNOFF FAIL mdb_core (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults
SIGNOFF FAIL mdb_core_eco2 (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, faults
```

The own checks on the lane and the ECO'd top, the 8,500 MT/s slack checks (lane +180.7 ps, ECO'd top +114.5 ps)
and the hand-off checks all pass.

- Base layers. `ID[7:0]` is a metal revision byte: each bit is driven by one of a pair of kept tie cells, fixed side
  by side, so a new revision is a wire moved in metal. Both levels carry spare cells (*MDB core plan*, Spare cells and
  metal revision): 33 groups at the top (638 spares, 1.8% of its cell area, every cell within 21.6 um of a group)
  and 14 in the lane (229 spares, 1.6%, within 12.5 um), with full groups at the register file and AHB bridge, the
  recentering controller, the rank mux and each map's control. The lane's spares went into the free sites of release
  1.3's routed lane with no cell moved, so the lane keeps its power (3.147 mW against the goal of 3.152 mW), which a
  lane laid out again had missed. Spare flops' clock pins are tied in both levels: on hclk the lane's would have
  drawn about 40 uW against its 3 uW of room, and the top's first layout with them on hclk left route violations at a
  RAM's pins. `scripts/check_spares.py` holds the spares to their inventory, ties, reach and area share.
- ECO 2 (`runs/eco2.rst`): a map's saturated bit, and `STATUS[4]` through it, rise only from a map cleared since the
  last hclk reset, and `ID` reads 0x4D444232. The RTL and bench changes are `eco/eco2/*.patch`; the specification was
  reviewed before the patch (`doc/design_review.rst`, table E1 to E8). `flow/eco2.tcl` takes 48 spares by query,
  moves two revision bits, reroutes the 59 changed nets of the base and 50 new ones, and adds, removes, moves or
  resizes no cell. It changes twelve masks, M2 to M7 and V1 to V6; M1 and the base layers keep their shapes. The
  patched bench passes all twelve runs, the mutant draw is caught 30 of 30, and the four-state reset check, run with
  every map fed before any clear, shows `STATUS[4]` and `ahb_irq` known, which closes release 1.1's weakness.
- Crosstalk cures (`runs/coupling.rst`): the coupling share of the top's synchronized reset nets (58.2% cures on
  against 57.8% off), clock nets (26.3% against 26.6%), scan enable and lane inputs does not rise clearly without the
  router's cures, so the base keeps them off and adds no shielding or spacing. No glitch analysis is run by the flow
  or by the sign-off command; the coupling share is the only figure measured.

| goal of release 1.4 | bound | release 1.3 | release 1.4 (release-6) |
|---|---|---|---|
| hclk period | at most 0.83334 ns | 0.83333 ns | 0.83333 ns, all three |
| rclk periods | at most 1.66667 ns | 1.66666 ns | 1.66666 ns |
| power of the top in the workload at TT | at most 100.85 mW | 96.752 mW | base 96.651 mW, ECO 2 96.662 mW |
| power of the lane in the workload at TT | at most 3.152 mW | 3.147 mW | 3.147 mW |
| cell area of the top | at most 4,838.3 um2 | 4,319.7 um2 | 4,430.3 um2, both |
| cell area of the lane | at most 1,934.3 um2 | 1,842.2 um2 | 1,871.2 um2 |
| setup at SS, 9,600 MT/s | no negative slack | lane +72.9 ps, top +38.4 ps | lane +72.9 ps, base +7.3 ps, ECO 2 +6.7 ps |
| hold at FF | no negative slack | lane +10.8 ps, top +5.2 ps | lane +10.9 ps, base +5.3 ps, ECO 2 +5.6 ps |
| slew at SS | at most 320 ps | met | lane met; 23 scan enable pins of the top at up to 375 ps (pending) |
| ECO 2 | metal and vias only | not applicable | base layers, ports, pins, pin order and outline frozen; 0 cells added, moved or resized |

Closed: every goal of release 1.4 and every target of the specification but the slew limit on the top's scan enable
tree. Open: that slew miss, listed in `tb/pending` for `mdb_core` and `mdb_core_eco2`. Setup at SS at the top fell
from +38.4 ps in release 1.3 to +7.3 ps, and flat to +3.3 ps, with the spares and the repair for slew in the new
layout; the paths were not diagnosed further.

## Release 1.3

Release 1.3 was built and signed off at commit `fcdc7ea` (tag `v1.3`). One `make signoff
SIGNOFF_FLAGS=--release`, in a fresh clone with an empty `build/` on 8 threads, built both levels to GDS with their
views, found both final DEFs byte for byte those recorded in `signoff/mdb_lane.def.sha256` and
`signoff/mdb_core.def.sha256`, ran the sign-off command with its release bars and the grade's goals on both levels,
timed both at 8,500 MT/s (the command's slack check with `-D grade=8500`, each on its own output folder), ran the own
checks, wrote the diagnosis and built and checked the hand-off views at the new periods (run release-5,
`runs/release.rst`). It took 69 minutes and exited with status 0. The commits after `fcdc7ea` change documents
and run records only.

```
build/mdb_lane/final.def: OK
build/mdb_core/final.def: OK
SIGNOFF PASS mdb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
SIGNOFF PASS mdb_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

The grade changes only the periods (*MDB core plan*, Speed grade of 9,600 MT/s). The constraints read the periods
from `constraints/grade_9600.sdc`, and every bound derived from the hclk period follows; `grade_8500.sdc` read ahead
of them times a layout at the old grade. Release 1.2's layouts, timed with the new clocks alone, met them with +6.9 ps
at the top and +5.7 ps flat, so no RTL changed (`runs/speed_grade.rst`). The plan's grade section was reviewed before
the layouts of the release by a reviewer who had no part in it (`doc/design_review.rst`, Speed grade review).

- The lane keeps the layout of releases 1.1 and 1.2. It meets the grade with +72.9 ps of setup, and three lanes laid
  out again at 9,600 MT/s drew 3.19 to 3.21 mW in the workload against the grade's goal of 3.152 mW, where it draws
  3.147 mW. Its synthesis and layout read the constraints it was laid out with (`constraints/mdb_lane.layout.sdc`),
  which rebuild it byte for byte; its views, sign-off and hand-off read the grade's.
- The top is laid out again at 1.2 GHz with the router's crosstalk cures off at the global route
  (`tools/global_route.tcl`). On release 1.2's top those cures had added about 3,500 cells, and without any repair
  only one net, the scan enable, broke a sign-off limit (slew).
- The lane boundary keeps a reserve of 67 ps for the derates on the clock paths that the two sides do not share, so
  each side takes 368.2 ps.

| goal of release 1.3 | bound | release 1.2 at its grade | release 1.3 (release-5) |
|---|---|---|---|
| hclk period | at most 0.83334 ns | 0.94118 ns | 0.83333 ns, both levels |
| rclk periods | at most 1.66667 ns | 1.88235 ns | 1.66666 ns, all five |
| power of the top in the workload at TT | at most 100.85 mW | 89.291 mW | 96.752 mW |
| power of the lane in the workload at TT | at most 3.152 mW | 2.791 mW | 3.147 mW |
| cell area of the top | at most 4,838.3 um2 | 4,570.5 um2 | 4,319.7 um2 |
| cell area of the lane | at most 1,934.3 um2 | 1,842.2 um2 | 1,842.2 um2 |
| setup at SS at 8,500 MT/s | no negative slack | lane +180.7 ps, top +114.8 ps | lane +180.7 ps, top +146.2 ps |
| both levels' final DEFs | those recorded in `signoff/` | lane only | both (`make check-def`) |

Closed: every goal of release 1.3 and every target of the specification at both levels (table below). Open: nothing
is pending. What release 1.3 gives up, each within its limit: setup at SS at 9,600 MT/s is +38.4 ps at the top
(+114.8 ps at 8,500 MT/s in release 1.2), the map loop's figures rest on the register file's typical-only view, and
the lane draws 3.147 mW against its goal of 3.152 mW.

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

The table gives release 1.10 at 9,600 MT/s from its release run release-12 at `b590d33`, for the lane, the base top,
the top with ECO 2 (the hand-off) and the derivative `mdb_core_c16`. The specification's limits are those of 8,500
MT/s, whose periods are the longest allowed, so the layouts are held to each of them at the shorter periods. Slack is
the sign-off command's, with its extracted parasitics and 5% derates, worst over func and shift. Flat figures are the
project's own checks, on each top with its four lanes. The figures of earlier releases stand in their records
(`runs/release.rst`).

| target | specification | lane | base top | ECO'd top | derivative |
|---|---|---|---|---|---|
| hclk setup at SS | 941.18 ps at most (833.33 ps from release 1.3), 30 ps uncertainty | +42.2 ps | +13.6 ps | +13.2 ps | +26.9 ps |
| rclk setup at SS | 1882.35 ps at most (1666.66 ps), 50 ps uncertainty | met (included above) | no rclk register | no rclk register | no rclk register |
| hold at FF | 10 ps uncertainty | +11.2 ps | +5.8 ps | +5.8 ps, flat +6.0 ps | +5.5 ps, flat +6.2 ps |
| modes and corners | func and shift at SS, TT and FF, 5% OCV | no negative slack | no negative slack | no negative slack | no negative slack |
| the grade of 8,500 MT/s | no negative slack | setup +150.0 ps | not run | setup +121.1 ps | setup +134.7 ps |
| slew, capacitance and fanout | Liberty's limits (320 ps of slew at SS) | met, worst slew 162.7 ps | met, 190.1 ps | met, 221.1 ps | met, 183.7 ps |
| port budgets against the mean leaf clock | host 330 ps, DRAM 750 ps in and 420 ps out, loopback 470 ps, AHB 1.8 ns | no negative slack, hclk port registers within 4.7 ps of the mean | within 12.5 ps (limit 41.7 ps) | within 12.3 ps | within 7.9 ps |
| flat timing of the hierarchy | no negative slack | n/a | shares the ECO'd top's placement | setup +12.8 ps at SS, hold +6.0 ps at FF | setup +27.2 ps, hold +6.2 ps |
| hclk skew across the hierarchy | 100 ps outside scheduled offsets | n/a | n/a | 25.2 ps at SS, 33.5 ps at FF, 13,510 registers | 22.5 and 22.7 ps, 14,132 registers |
| insertion at lane flops | 595 ps at SS | n/a | n/a | 585.9 to 605.3 ps, mean 593.2 ps | 584.6 to 603.0 ps, mean 591.7 ps |
| RAM clock offset | 100 to 120 ps early at SS, 30 ps or more at FF | n/a | n/a | 104.3 to 106.1 ps at SS, 59.7 to 61.3 ps at FF, 12 pins | 107.7 to 116.3 ps, 58.3 to 69.0 ps, 24 pins |
| hold buffers | under 8% of cell area per level at FF, at most 5.0% at the top from release 1.2 | 4.03% | 2.36% | 2.36% | 1.75% |
| SLVT cells | at most 25% per level | 0.13% | 5.85% | 5.85% | 2.80% |
| static IR drop | 1.5% per level (3% in all) | 0.14% | 1.34% | 1.34% | 1.32% |
| utilization at the floorplan | lanes 58%, top 52% | 59.6% | 52.3% | 52.3% | 52.0% |
| channels between partitions | at most 12 um | n/a | 6.048 um | 6.048 um | 6.048 um |
| die | about 2.2:1, the frozen outline (2,895 and 21,967 um2) | 35.856 x 80.730 um | 219.888 x 99.900 um (2.20:1) | as the base | 241.056 x 109.890 um (2.19:1), 26,490 um2 frozen |
| layers | lanes M1 to M5, top to M7 | as specified | as specified | as specified, ECO 2 in M2 to M5 | as specified |
| spare reach | 14 um in the lane, 25 um at the top (plan) | 11.8 um | 22.1 um | 22.1 um | 22.0 um |
| throughput | 1000 words or points per kcycle each | writes 1000, reads 1000, map points 1000 | the same | the same | the same |
| read latency | at most 14 hclk | 12.5 hclk worst | 12.5 hclk | 12.5 hclk | 12.5 hclk |
| size | at most twice the planned 8,500 and 22,500 cells | 8,287 | 22,213 | 22,060 (patched synthesis) | 26,160 (ceiling 49,000) |
| cell area and power (goals of releases 1.3 and 1.4) | top at most 4,838.3 um2 and 100.85 mW, lane at most 1,934.3 um2 and 3.152 mW | 1,861.2 um2, 3.111 mW | 4,415.4 um2, 96.708 mW | 4,415.4 um2, 96.709 mW | 5,164.1 um2, 167.8 mW (no goal) |
| coverage | 90% of lines and branches | 100% and 100% | 99.8% and 99.8% | 99.8% and 99.8% | 99.8% and 99.8% |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 19 of 20 | 29 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |

## Open items and known weaknesses

`tb/pending` holds no row. `make handoff` builds the hand-off views (GDS, LEF,
Liberty at three corners, netlists, SPEF, plain SDC for both modes at three corners at the grade's periods, the skew
schedule and the spare inventories) of the lane, the top with ECO 2 and the derivative in `build/`, and
`make check-handoff` reads them back. In release 1.6 every hand-off SDC gave sign-off's worst setup and hold slack in
a plain timer (run release-8). The views of releases 1.0 to 1.9 build at their commits.

Nothing below is hidden by a check:

- Release 1.10: the slot count sweep places its `hrst_n` pulses around the first wrap after the reset before it
  (`n0 + 128`), and later wraps are not swept. Metastability is not simulated (`runs/slot_reset.rst`).
- Release 1.10: `lane_resets` fails at `+seed=2` (13 errors, a lane 0 write word that the bench holds for no pending
  write of rank 0, near hclk 11,041), with this bench and with release 1.8's bench and RTL alike. Sign-off runs seed 1,
  where it passes. Whether the bench or the design is at fault has not been looked into.
- Release 1.10: the hclk inputs of the base top are repaired to 8 ps more hold than its other endpoints, so that flat
  timing meets hold at FF there, and `lbt_in` into its first stage now has the top's least setup slack at SS.
- Release 1.10: ECO 2 holds every other net with wire on M6 or above as a special net during its route, and the base
  routes the map flag nets on M2 to M5. The frozen check passes, but a fix in metal that taps other nets wired above
  M5 would still change the frozen layers.
- Release 1.8 (closed in release 1.10): flat hold at FF on the base top's hclk inputs (-2.4 ps), the base top's spare
  reach (25.8 um) and the derivative's RAM clock offset in flat timing (97.6 ps early), and the lane's slot count
  after a short `hrst_n` pulse, which release 1.8 found by reading (`runs/slot_reset.rst`).
- Release 1.8: the code send sweep runs on lane 0 only, and it leaves the AHB answer of a write cut by a short
  `hrst_n` unjudged, since the interface allows OKAY when the acknowledge was taken before the fall. Metastability is
  not simulated; the assertion in `lane_regs` shows the race in zero-delay simulation.
- Release 1.8: the lane draws 3.091 mW in the workload (goal 3.152 mW) with a balanced clock tree, and its setup at
  SS fell from +72.9 ps to +18.2 ps, since the tree no longer spends skew on setup.

- Release 1.6: in the derivative no bench run writes a map point in the cycle in which `hrst_n` falls, so the
  review's finding that such a point is written (*MDB core interface*, Release 1.1, Resets) has no test, in the base
  or the derivative. Reads alternating with points to the other register file are not run either.
- Release 1.6: in the derivative a point that follows its earlier copy after an idle cycle, or with another point
  between, occurs only in the host maps, since lane points come in back-to-back pairs. All six maps are the same
  module.
- Release 1.6: the 24 RAM clock pins of the derivative stand 101.5 to 115.7 ps early at SS in flat timing, inside
  the 100 to 120 ps window by 1.5 ps at the early end. The routed RAM pins still spread about 14 ps. Hold at FF is
  +4.7 ps, on `lbt_in`.
- Release 1.6: the router reaches the derivative's RAM pins only with the east RAM pair on the same routing grid as
  the west pair. Two other offsets failed with 441 and 1,046 violations at one pin column, and the rule behind it was
  not found (`runs/c16_layout.rst`).
- Release 1.6: seed 1's draw left lane 2's `rd_idle` ignoring a non-empty read FIFO as a survivor that a short test
  could reach (a burst into lane 2 alone while its rank resynchronizes); it has none yet. A trial lane reset test
  (first writes after an rclk reset at eight slot phases) failed once on the released RTL, with lane 1 sending a word
  that the bench did not expect and `WR_DROPS` one above the bench's count, and passed with its register reads moved.
  Whether the bench or the design is at fault was not found, and the test was not kept (`runs/mutants.rst`).
- Release 1.6: survivors of the seed 1 and 2 draws that no port shows, by reasoning and not proved: a write FIFO
  entry's clock gate inverted, lane 2's slot-count synchronizer bit, the sequencer's extra code requests, lane 3's
  echo reset bypass, lane 2's rclk reset synchronizer first flop without reset, and lane 0's held codes loaded every
  cycle (`runs/mutants.rst`).
- Release 1.6: `duplicates` on the changes of releases 1.5 and 1.6 finds only stage rules of the Makefile, setup
  sequences of the bench and declaration blocks of the same shape, and the derivative's two register file instances,
  kept apart so that the floorplan finds each by name. None was merged.
- Release 1.5 (closed in release 1.6): the two bench gaps that release 1.4's extra mutant draw on the patched RTL
  (`--seed 2`) found, lane 0's point history address and a recentering fail bit, had no test, and the draws with
  seeds 1 and 2 were not run again for release 1.5.
- Release 1.5: setup at SS at the base top is +31.3 ps against +38.4 ps in release 1.3. The layout with larger
  setup margins reached +39.0 ps but would have made ECO 2 change M6 (`runs/setup_r14.rst`).
- Release 1.5: ECO 2 removes 24.7 um of M5 and two VIA45 vias from base nets it reroutes, so M5 and V4 count among
  its eight masks. M1 keeps its shapes but stays out of the frozen table, because sign-off counts the M1 enclosure of
  a new V1 via as an M1 change.
- Release 1.5: only the flow's repair lifts case analysis. Its timing reports still hold `scan_en` and `scan_mode`
  constant and show no slew on those trees, so their slews are read from sign-off's electrical check.
- Release 1.5: the clock power of the top's spare flops (about 110 uW at TT) is the sum of their instance power in
  sign-off's power run, not a comparison of two layouts.
- Release 1.4 (closed in release 1.5): 23 pins of the top's scan enable tree exceed the 320 ps slew limit at SS in sign-off's timing (worst
  375 ps), in the base and, unchanged, in the ECO'd top. The flow's timer reads 95 ps at those pins on sign-off's own
  parasitics, so its repair does not see them: a 15% margin at the global route left 5 pins over, a 40% margin after
  routing 23, and giving the tree's widest buffers the strongest drive left three route violations. The scan enable is
  constant in the functional mode and shifts at 100 MHz, so the slow edges cost no timing (shift slack +271 ps at SS),
  but the limit is not met.
- Release 1.4 (diagnosed in release 1.5): setup at SS is +7.3 ps at the base top and +6.7 ps with ECO 2 (+3.3 ps flat), against +38.4 ps in
  release 1.3; the layout with spares and the slew repair was not diagnosed path by path.
- Release 1.4 (closed in release 1.5): ECO 2 changes twelve masks, M2 to M7 and V1 to V6. Holding the changed nets below M6 failed three ways
  (the incremental global route's layer range and its capacity on M6 and M7 had no effect, and a detailed route
  capped at M5 rerouted the whole top), so a fix that must keep the upper masks needs its wiring spliced in by hand.
  Sign-off's frozen check counts the M1 enclosures of new V1 vias as M1 changes, though the GDS keeps M1's shapes, so
  the frozen table lists no layer. Its figures count 2 cells removed, where both DEFs hold the same 145,571 components
  in the same places and the ECO stage's own comparison finds none changed; the count was not traced.
- Release 1.4: the lane's spare flops have tied clock pins, so a fix that uses one routes a new branch of an hclk
  leaf in the lane. The top's ECO flops joined leaves the same way, and the clock tree is not frozen for ECO 2.
- Release 1.4: the cycle from which a map counts as cleared (s + 4) cannot be told at the ports from any cycle up to
  s + 131, so the bench checks the rule, not the cycle. A `MAP_CLEAR` whose answer is still crossing when `hrst_n`
  falls is left untested, since the interface text gives it two readings (an ERROR that changes nothing, and a clear
  cut part way). An extra mutant draw on the patched RTL (`--seed 2`) left four survivors outside the change: a FIFO
  entry's clock gate inverted, lane 2's slot count synchronizer, lane 0's point history address and a recentering
  fail bit; the last two are real gaps of the bench.
- Release 1.4: the base keeps release 1.1's weakness below (a map run before its first clear can make `STATUS[4]`
  unknown in four-state simulation); ECO 2 closes it, and the four-state check runs on the ECO'd RTL and netlist with
  every map fed before any clear, while the base RTL is its bad case.

- Release 1.3: setup at SS at 9,600 MT/s is +38.4 ps at the top, on an `lbt_in` port path whose delay cells for hold
  at FF cost about three times their FF delay at SS, and +35.2 ps flat. Hold at FF is met with +5.2 ps at the top and
  +4.3 ps flat, by the hold plan of release 1.2, whose margins are set from the measured gap between the flow's
  timing and sign-off's. A later change that moves the lane's views or the extraction by more than some 5 ps needs
  the margins set again.
- Release 1.3: the map loop meets 833.33 ps with the register file's typical-only view and its 10% derate. It
  closes as long as the register file's access at SS stays under about 256 ps; one that slowed from its typical view
  as the kit's buffers do would miss by some 44 ps at 9,600 MT/s and still meet 8,500 MT/s.
- Release 1.3 (superseded in release 1.8, whose lane is laid out again): the lane draws 3.147 mW in the workload against the grade's goal of 3.152 mW. Its layout is release
  1.2's, made with the constraints of 8,500 MT/s (`constraints/mdb_lane.layout.sdc`) and signed off at 9,600 MT/s;
  three lanes laid out again at the new clocks drew 3.19 to 3.21 mW, mostly in a clock tree of larger leaf buffers.
  A change of the lane's RTL or layout must meet the power goal again.
- Release 1.3: the top's power of 96.752 mW counts each RAM with its Liberty power and the 5 mW that the limits
  state beside it, and each lane with its own run (3.147 mW). Release 1.2's power by class split the RAMs and lanes
  wrongly (the totals stand); `runs/hold_recovery.rst` gives the correction.
- The router's repair at the global route added about 3,500 cells on release 1.2's top against crosstalk on nets
  into and over the lanes and RAMs and on long wires, which no limit of the specification asks for; without any
  repair one net, the scan enable, broke the slew limit. Release 1.3 turns those cures off at the top and keeps the
  repair for slew, capacitance and fanout, which leaves 127 such cells. The lane keeps its layout, cures included.
- The hclk port registers spread 17.0 ps around the mean leaf arrival (limit 41.7 ps at 1.2 GHz and 47.1 ps at
  1.0625 GHz).
- The DRAM inputs keep 520 delay cells (49.28 um2), since the top times them from the rclk port and the lane's view
  asks 31 ps of hold at its `dq_` pins on average; only a change of the lane's layout would remove them.
- Both levels' final DEFs are compared with recorded checksums from release 1.3 on. Release 1.2's top
  (`6f684c30...`) was built twice with the same checksum (release-4 at `10fcfcc` and a fresh clone at `10fcfcc`
  during release 1.3); it was never compared with layout-4, on which its flow was tuned, whose build did not
  survive a machine change.
- At `v1.1`, `make handoff` alone from an empty `build/` stops once the top is laid out (no rule for the top's
  `scan_chains.txt`), and a second `make handoff` goes on. The release's rebuild command, `make signoff`, did not
  stop there in release-3; it was not run again at `v1.1`.
- The register insertion of the top lands within about 11 ps of 595 ps from one layout to the next, since the
  scheduling ECO can only resize the last buffer of the register chain. In release 1.3 the lanes' registers land at
  592.3 ps on average in flat timing at SS, and the top's at 593.1 ps.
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
- The bench checks readiness after an rclk reset only relative to the PHY latency, and not against the bound of 17
  hclk from the release to the resend's `code_ack` (*MDB core interface*, Lane ports, Ready).
- The detailed router repeats at a fixed thread count here, but route.tcl calls it again when violations remain.
- Release 1.1: the sign-off command's mutant draw on the patched RTL fell on no line of the change. `make
  bench-flags-bad` breaks the flag logic in `rtl/` in 14 ways (`tests/cases/saturation_*.sed`, named `eco1_*.sed`
  in release 1.1) and the bench catches 12 of them.
  Two are listed misses that no port can show, by reasoning and not by proof: the flag cleared one cycle after the
  clear starts (a read would have to start two hclk cycles after the `MAP_CLEAR` write, and accesses start at
  least one fclk apart), and `STATUS[4]` raised by a point written in the cycle in which its map's clear starts
  (which cannot occur, since a clear is refused while its map is busy). The four-state reset check fails on a flag
  without reset (`make check-reset-x-bad`).
- Releases 1.1 to 1.3 and the base of 1.4: a map run before its first clear leaves `STATUS[4]` unknown in
  four-state simulation, since its set term reads the unknown RAM contents. ECO 2 closes this.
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
8 and 16, its early hold-off bad case, the ECO 2 patches with the patched bench on the patched RTL and the sign-off
command's lock, design and bench checks of `mdb_core_eco2`, the testbench on the 14 broken copies of the saturation
flag logic, the reset
synchronizer bypass proof and its bad case, the lane's flow through global placement with its equivalence proof and a
bad netlist, the early sign-off of both levels at 9,600 MT/s, and the floorplan and flow checks with their bad cases.
The lane's flow reads the constraints it was laid out with, as in `make signoff`. At `a41c7e4` it passed in 13
minutes with an empty `HOME` on 4 threads, beside the release run on 8 (run ci-19).

`make signoff` builds the lane to GDS with its views, the base top to GDS and the top with ECO 2 to GDS, checks the
three final DEFs and GDS files against the release's checksums, runs the sign-off command on the lane, the base top
and the ECO'd top, then its slack check on the lane and the ECO'd top at 8,500 MT/s (`-D grade=8500`, each on its
own output folder), the own checks on the ECO'd top, the diagnosis of the base (`make diagnosis`, in
`build/LEVEL/reports/diagnosis`) and the hand-off views with their checks. A step that fails does not stop the
next, and the exit status is nonzero if any step failed.

The GDS merge writes every time field as zero and names the library after the level, so the same DEF and inputs
give the same GDS bytes, the top's included, since it takes the lane's GDS. The GDS checksums in `signoff/` were
taken from a build of release 1.4's layouts whose three DEFs match the recorded ones, not from a release run.

| command | what it builds or runs |
|---|---|
| `make place` | synthesis, floorplan, scan swap, power grid, placement and scan stitch of both levels |
| `make mdb_lane-final mdb_lane-views` | the lane to GDS, with its LEF and one timing view per corner |
| `make check-sums`, `make check-sums-bad` | the final DEFs and GDS files of the lane, the base top and the ECO'd top in `build/` against the release's checksums (`signoff/*.def.sha256`, `signoff/*.gds.sha256`), and their bad cases; `make check-def` and `make check-def-bad` run the same |
| `make mdb_core-final` | the base top to GDS, with the skew schedule |
| `make eco2-patch`, `make eco2-bench` | the ECO 2 patches applied to copies in `build/eco2`, and the twelve runs of the patched bench on the patched RTL |
| `make mdb_core_eco2-final` | ECO 2 on the base's routed top (`flow/eco2.tcl`), to GDS with its skew schedule |
| `make bench` | the twelve testbench runs in the simulator, on `rtl/` and `tb/` |
| `make bench-flags-bad` | the bench on 14 broken copies of the saturation flag logic, two of them listed misses |
| `make check-own`, `make check-own-bad` | the project's own checks on the lane and the ECO'd top (flat timing, cell shares, floorplan, four-state reset, scan shift, spare cells), and their bad cases |
| `make handoff`, `make check-handoff`, `make check-handoff-bad` | the hand-off views of the lane and the ECO'd top in `build/handoff`, with both levels' spare inventories and the layers changed by ECO 2, their read-back check, and its bad cases |
| `make diagnosis` | setup endpoints by group with the makeup of their worst paths at SS (both levels), the top's hold buffers by endpoint group, its cells by origin and its power by class (power after the top's sign-off run) |
| `make signoff` | both levels and their DEF and GDS checks, the sign-off command on each level, its slack check at 8,500 MT/s, the own checks, the diagnosis and the hand-off views with their checks (`SIGNOFF_FLAGS=--release` for a release) |

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS at every level is
signed off. The synthesis, layout, simulation and equivalence tools, their versions and which one runs each step are
listed in `tools/README.rst`; everything that names them lives in `tools/`. The layout scripts in `flow/` use
OpenROAD's commands. `build/` is a working folder and is never committed.
