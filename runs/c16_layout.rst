Layout of the derivative top
============================

The derivative ``mdb_core_c16`` is laid out by the top's stages on the lane of release 1.5 and its views, with the
base's constraints (``make mdb_core_c16-final``). Its settings, ``flow/mdb_core_c16.tcl``, start from the top's and
change the outline, the RAM block and the RAM branch of the clock tree. The runs below are in the run table.

First synthesis and outline
---------------------------

Run c16-synth-1 (``make mdb_core_c16-synth`` at ``c650f13``) gave 26,160 standard cells of 3,744.8 um\ :sup:`2`, and
4,197.9 um\ :sup:`2` after the scan swap. Its worst path before any repair was -31.5 ps in the recentering
controller, with ideal clocks and fan-out wires. The outline of the plan's table (Floorplan of the derivative) follows:
241.056 x 109.890 um, twelve RAMs three high in two column pairs.

At placement the worst hclk path with ideal clocks was +17.8 ps (the lane 3 scan output), and no logic path came
near 5% of the period, so nothing went back to the RTL. A trial placement on an outline solved from an estimate had
shown -50.0 ps on the reset fan-out into ``u_map1.clear_word``, which repair at the clock tree removed. The map loop
reads +118 to +128 ps of setup at SS on every routed layout below, with the RAM offset.

RAM pin access
--------------

The first two layouts routed globally without overflow (setup +5.0 and +21.5 ps at SS) and failed detailed routing
at one column of RAM pins:

.. code-block:: text

    c16-layout-1   441 violations, 430 on M4 at x = 58.27 um (the east pair's R0 pins), e.g.
                   Short  net:_03708_ net:VSS  (58.2600, 3.6480) - (58.2960, 3.6720) on Layer M4
                   and Metal Spacing between u_map0.u_ram_odd.u_ram and u_map3.u_ram_even.u_ram on M1 to M3
    c16-layout-2   1,046 violations, all but a few on M4 at x = 42.06 um (the east pair's MY pins)

Each RAM pin is a 0.024 um square on M4 at the RAM's edge, 0.024 um from the RAM's M4 supply bars. Where a pin
column lies at some offsets against the routing grids, the router reaches the pins on M4 or lands a via beside the
bar, and cannot clear the spacing to it. The two pairs also stood 0.01 um apart, which breaks the spacing of their
M1 to M3 obstructions. We did not find a rule for the good offsets. The west pair routed clean in both layouts, so
the east pair now stands exactly 77 steps of 0.432 um east of it, where its pins meet every routing grid as the west
pair's do, 0.172 um from the west pair's back (map columns of 16.372 um). The die is unchanged. Run c16-layout-3
routed with no violation.

RAM clock offset
----------------

The base hangs its six RAMs on one head buffer. With twelve RAMs three high, the head's net spans 47 x 72 um, and
the routed RAM clock pins spread over 24.5 ps, more than the window of 100 to 120 ps allows (c16-layout-3, skew
schedule report)::

    slow     RAM clock pins                   24    471.3    487.6    495.8
    RAM clock pins   slow        102.7    127.2  100 to 120

The middle tier lies next to the head and came out about 20 ps ahead of the outer tiers. Padding its leaves on
placement estimates (c16-layout-4) missed, because the estimate of a twelve-sink net placed the routed delays wrongly
by up to 16 ps (102.6 to 122.0 ps). The branch now hangs each column pair's six leaves on a column buffer at their
centre, the head drives the two column buffers, and a leaf that its column buffer reaches more than 4 ps before the
latest gets a padding buffer (c16-layout-5). The spread fell to 14 ps, and the middle tier now came out some 11 ps
late. The schedule ECO left the mean 3.9 ps short of its aim of 110 ps, within its 4 ps tolerance, so the earliest
pins lay at 96.7 ps. Tightening the tolerance to 2 ps (c16-layout-6) padded three more leaves, the branch could no
longer reach its aim at the clock tree (88.7 ps early), and that layout was dropped. The aim was then raised, first
to 114 ps (c16-layout-7: 106.4 to 121.3 ps) and then to 112 ps (c16-layout-8).

.. list-table:: RAM clock offset and timing by layout (skew schedule report and final stage, ps)
   :header-rows: 1

   * - Run
     - RAM branch
     - Offset at SS, least to most
     - Offset at FF
     - Setup at SS
     - Hold at FF
   * - c16-layout-3
     - one head, twelve leaves
     - 102.7 to 127.2
     - 58.0 to 84.0
     - +30.8
     - +6.1
   * - c16-layout-4
     - one head, early leaves padded
     - 102.6 to 122.0
     - 64.1 to 78.6
     - +31.9
     - +6.2
   * - c16-layout-5
     - column buffers, early leaves padded, aim 110
     - 96.7 to 110.8
     - 65.6 to 71.1
     - +36.2
     - +6.1
   * - c16-layout-7
     - as c16-layout-5, aim 114
     - 106.4 to 121.3
     - 65.7 to 70.9
     - +40.3
     - +2.8
   * - c16-layout-8
     - as c16-layout-5, aim 112
     - 102.5 to 116.7
     - 62.8 to 68.3
     - +25.6
     - +6.1

c16-layout-8 is the derivative's layout. Its skew schedule report
(``build/mdb_core_c16/reports/skew_schedule.txt``)::

    RAM clock pins   slow        102.5    116.7  100 to 120
    RAM clock pins   fast         62.8     68.3  at least 30
    map loop setup, RAM read data to the accumulator     slow        128.3
    hold at the RAM inputs                               fast         38.4
    slow     top registers                  6186    578.8    597.1    615.6
    slow         36.8      100
    fast         34.6      100

The lane registers land at 596.8 to 601.1 ps on average at SS by the lanes' views, and the top registers at 597.1 ps,
against the 595 ps of the specification. The RAM branch's column buffers and padding are switched on by the
derivative's settings alone, so the base's tree is built as before.

Checks of the layout
--------------------

- ``scripts/check_cells.tcl`` on the final DEF: 1,160 hold buffers, 101.1 of 5,161.6 um\ :sup:`2`, 1.96% (bar 5.0%),
  and 1,915 of 36,528 cells SLVT, 5.24% (limit 25%).
- ``scripts/check_floorplan.tcl`` on the placed DEF: no failure. Utilization 52.0% at the floorplan and 57.2% placed,
  2.19:1, channels of 6.048 um, every RAM in its orientation, 6,259 scan flops on the chains (3,075 on each hclk
  chain, 109 on fclk), and 472 scan enable buffers within their level's bounds.
- The base's three layouts were built again with the derivative's flow changes, and ``make check-sums`` found every
  final DEF and GDS as recorded.

Sign-off
--------

Run c16-signoff-1 (``signoff run signoff/mdb_core_c16.toml -j 8 --only`` every check but drc) on c16-layout-8.
Placement, grid, structure, design, LVS, parasitics, electrical, corners, slack, routing, equivalence, exceptions,
constraints, clocks, SDC, RTL, crossings, macros and levels passed. The figures::

    setup_slack_func_SS_ns=0.037513 hold_slack_func_FF_ns=0.004713 clock_latency_ns=0.591 clock_skew_ns=0.0348
    clock_slew_ps=26.09 cell_area_um2=5161.6 die_area_um2=26489.6 router_violations=0

Bench, coverage, mutants, gate-level simulation, power and IR drop failed, since the bench did not build::

    error run: the bench does not build: %Error: build/eco2/tb/mdb_tb.sv:76:12: Can't resolve module reference: 'mdb_core'

The patched bench in ``build/eco2/tb`` was still the copy from before the derivative's bench was merged, and it was
patched again while the run went on. The goals of the bench's figures and the record failed with them. DRC was not
run.

Run c16-signoff-2 (``--only bench,gatesim,power,ir,goals``, its own output folder) on the same layout, with the
bench copy made afresh (``make c16-design``), passed the bench, gate-level simulation, power and IR drop. Its goals
check failed only on the period goals, which the slack check measures and this run left out::

    power_mw=167.9 macro_power_mw=151.6 ir_drop_pct=1.324 ir_drop_mv=9.27
    bench_host_wr_words_per_kcycle=1000 bench_host_rd_words_per_kcycle=1000 bench_map_points_per_kcycle=1000
    bench_max_read_latency_hclk=12.5

Run c16-8500-1 (``-D grade=8500 --only slack``) passed, with setup +145.4 ps at SS and hold +4.7 ps at FF.

Coverage, mutants, DRC and the record of a whole run have not been run on the derivative, so it is not signed off.
