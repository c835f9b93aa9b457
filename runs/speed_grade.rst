Speed grade of 9,600 MT/s (release 1.3)
=======================================

Release 1.3 lays the core out and signs it off at 9,600 MT/s, with hclk at 1.2 GHz (833.33 ps) and rclk0 to rclk3 at
600 MHz (1666.66 ps), and keeps the function of release 1.2 at every port and register. The period falls by 107.8 ps
on hclk and by 215.7 ps on rclk. The specification's limits stay those of 8,500 MT/s, and the grade's own targets are
goals in ``signoff/mdb_lane.toml`` and ``signoff/mdb_core.toml``.

Diagnosis of release 1.2 at 9,600 MT/s
--------------------------------------

We timed the layouts of release 1.2, as the release run release-4 built them at ``10fcfcc``, with the constraints of
the new grade and nothing else changed. The lane's timing views are those of release 1.2.

- Run diag-1: the sign-off command with ``--only slack,clocks,sdc,constrained,electrical`` on each level, each on
  its own output folder.
- Run diag-2: the same top with ``-D grade=8500 --only slack,clocks``, which repeats release 1.2's figures and so
  shows that the grade file sets the periods.
- Run flat-9: flat timing of both levels in func and shift at SS and FF (``make check-flat-timing``).
- Setup groups: ``scripts/setup_groups.tcl`` times each level's final layout with the flow's extraction at SS and
  writes the worst path to every endpoint within 100 ps (1,200 ps in the lane) of the worst, and
  ``scripts/setup_groups.py`` puts each endpoint into a group and takes the worst paths apart. The flow's extraction
  reads the top's worst path 1.2 ps better than sign-off (8.1 against 6.9 ps).

Both levels meet 9,600 MT/s already, with little to spare at the top. The ``sdc`` item of diag-1 failed because the
first grade file gave hclk as 833.333 ps, over the design's target of 0.83333 ns. The grade file now gives 833.33 ps
and 1666.66 ps.

.. list-table:: Sign-off slack of release 1.2's layouts with the clocks of 9,600 MT/s (ps)
   :header-rows: 1

   * - Figure
     - Lane (diag-1)
     - Top (diag-1)
     - Flat (flat-9)
     - Top at 8,500 MT/s (diag-2, release-4)
   * - Setup, func, SS
     - +72.9
     - +6.9
     - +5.7
     - +114.8
   * - Setup, func, TT
     - +254.1
     - +124.0
     - n/a
     - n/a
   * - Setup, shift, SS
     - +276.5
     - +447.1
     - +271.0
     - n/a
   * - Hold, FF, worst mode
     - +10.8
     - +5.9
     - +4.7
     - +5.9
   * - Port registers around the mean (limit 41.7)
     - 3.6
     - 20.9
     - n/a
     - 20.9 (limit 47.1)

Flat timing also found the skew (29.6 ps at SS, 29.4 ps at FF), the RAM offset (109.1 to 111.0 ps early at SS, 59.3
to 61.2 ps at FF) and the lane insertion (593.9 to 607.9 ps, mean 599.6 ps) of release 1.2 unchanged, since they do
not depend on the period.

.. list-table:: Setup endpoints of release 1.2's top at SS by group, 9,600 MT/s (flow extraction, ps)
   :header-rows: 1

   * - Group
     - Endpoints within 100 ps
     - Within 25 ps
     - Failing
     - Worst
   * - Map loop (RAM data, forwarding, adds, accumulator)
     - 316
     - 12
     - 0
     - +11.9
   * - RAM write inputs
     - 11
     - 0
     - 0
     - +62.8
   * - Host inputs and outputs
     - 24
     - 0
     - 0
     - +26.3
   * - ``lbt_`` stages
     - 147
     - 1
     - 0
     - +14.0
   * - Rank mux and read path
     - 70
     - 0
     - 0
     - +34.4
   * - Lane outputs into the top
     - 18
     - 3
     - 0
     - +16.5
   * - Top outputs into the lanes
     - 5
     - 0
     - 0
     - +52.0
   * - AHB and register file
     - 349
     - 12
     - 0
     - +8.1
   * - Scan, func mode
     - 2
     - 0
     - 0
     - +56.0
   * - The rest (host comparator, recenter)
     - 214
     - 5
     - 0
     - +11.1

.. list-table:: Setup endpoints of release 1.2's lane at SS by group, 9,600 MT/s (flow extraction, ps)
   :header-rows: 1

   * - Group
     - Endpoints within 1,200 ps
     - Failing
     - Worst
   * - hclk side (comparator counters)
     - 1,902
     - 0
     - +65.5
   * - rclk side (FIFOs, bit-slip, PHY registers)
     - 405
     - 0
     - +500.9
   * - hclk and rclk crossings, against one hclk period
     - 249
     - 0
     - +271.0
   * - Lane ports, at 401.7 ps a side
     - 331
     - 0
     - +163.5
   * - Scan, func mode
     - 1,981
     - 0
     - +294.3

No endpoint fails, so the table gives each group's nearest endpoints. The worst paths are made up as follows. Skew is
the capture clock less the launch clock after common-path credit, so a port path shows the 5% derates between the
reference register's late arrival and the capture register's early one (about 60 ps on 600 ps of tree).

.. list-table:: Makeup of the worst paths of release 1.2's top at 9,600 MT/s, SS (ps)
   :header-rows: 1

   * - Path
     - Slack
     - Skew
     - Start (clock to output, access or input delay)
     - Cells
     - Delay cells
     - Logic
     - Wire, length
     - Threshold voltage
   * - ``u_map4.clearing`` to ``u_core_regs.status[4]``
     - +8.1
     - -22.5
     - 63
     - 16
     - none
     - 675.2
     - 12.7 ps, 121 um up to M7
     - 6 SLVT, 3 LVT, 7 RVT
   * - ``u_host_cmp.counter[5][1]`` to ``counter[5][7]``
     - +11.1
     - -10.1
     - 121
     - 14
     - none
     - 626.9
     - 1.8 ps, 20 um on M1 to M4
     - 2 SLVT, 12 RVT
   * - ``u_map2.use_acc`` to ``acc_data[49]``
     - +11.9
     - -27.8
     - 60
     - 23
     - none
     - 667.9
     - 12.0 ps, 54 um
     - 12 SLVT, 10 LVT, 1 RVT
   * - ``lbt_in[140]`` to its first stage
     - +14.0
     - -61.2
     - 470 (budget)
     - 5
     - 2, 133.0 ps
     - 102.0
     - 1.0 ps, 8 um on M1 to M5
     - 5 RVT
   * - RAM data of ``u_map4`` to ``acc_data[0]``
     - +16.5
     - +55.6
     - 239.8 (access with the 10% derate, clock 110 ps early)
     - 17
     - none
     - 561.3
     - 5.1 ps, 62 um
     - 6 SLVT, 6 LVT, 5 RVT
   * - ``u_lane3/map_count[11]`` to ``lane_point_counts[47]``
     - +16.5
     - n/a (launch inside the lane's view)
     - 326 (the lane's clock to output from its pin)
     - 13
     - none
     - 515.6
     - 15.6 ps, 185 um up to M7
     - 1 SLVT, 2 LVT, 10 RVT
   * - ``u_core_regs.host_dly_code[42]`` to its port
     - +26.3
     - n/a
     - 114
     - 7
     - none
     - 284.9
     - 8.4 ps, 134 um up to M6
     - 1 SLVT, 2 LVT, 4 RVT
   * - Lane: ``u_cmp.counters[15][1]`` to itself
     - +65.5
     - 0
     - 112
     - 14
     - none
     - 591.3
     - 2.3 ps, 11 um on M1 to M4
     - 5 LVT, 9 RVT

What the layout can fix and what needs the RTL:

- The register-to-register groups at the top (register file status, host comparator counters, the map loop) are
  logic of 14 to 23 cells, mostly x1 and x2, with little wire. Their paths met 941 ps with 100 ps or more, and the flow
  never aimed them at 833 ps. Sizing, threshold voltage and placement at the new period are the means, and the RTL
  has the depth it needs.
- ``lbt_in`` spends 133 ps of its 240 ps in two delay cells that hold repair put there for FF. The means there are the
  capture clock's leaf and the choice of delay cells, not sizing, since faster port cells cost hold.
- The lane meets 833 ps with 65.5 ps on its hclk side, 271.0 ps on its crossings and 500.9 ps on its rclk side. It
  needs nothing but its constraints.
- No group needs the RTL, so release 1.3 keeps the RTL of release 1.2.

Repair at the global route
--------------------------

Release 1.2's top took 3,591 cells for slew, capacitance, fanout and wire length, 3,320 of them at the global route,
and its README said that no limit asks for them. The router's log of that stage found one slew violation, 1,154 long
wires, 2,626 nets into or over blocks that need sharper edges and 368 nets that meet their limits too narrowly for
what routing may add, and inserted 3,511 buffers in 2,696 nets. We measured what they serve on release 1.2's top at
the clock tree stage (``4_cts.odb``) with the constraints of 9,600 MT/s. Each variant ran the global route stage as
the flow does, then the detailed route and the flow's extraction, on 4 threads. Electrical limits are Liberty's,
since the SDC sets none.

.. list-table:: Repair at the global route of release 1.2's top, three variants at 9,600 MT/s
   :header-rows: 1

   * - Figure
     - A, as in release 1.2
     - B, no repair for slew, capacitance or fanout
     - C, the repair with the router's crosstalk cures off
   * - Cells added by the repair
     - 3,504 (load_slew 3,051, max_length 265, wire 188)
     - none
     - 3 (load_slew)
   * - Nets over a limit without the repair, global route
     - n/a
     - 1 net, 6 pins over the 320 ps slew limit (431 ps)
     - none
   * - Same, after detailed route and extraction
     - none, worst slew 109 ps
     - the same net (508 ps), worst other slew 309 ps
     - none, worst slew 290 ps
   * - Cell area at the end of the stage
     - 4,580.3 um2
     - 4,391.2 um2
     - 4,300.7 um2
   * - Wire length, tightest global route cell
     - 324,986 um, 144%
     - 315,951 um, 121%
     - 313,967 um, 120%
   * - Setup WNS at SS, global route after repair
     - +11.4 ps
     - +9.5 ps
     - +2.5 ps
   * - Setup WNS and TNS at SS after extraction, no post-route repair
     - +1.5 ps, 0
     - -7.8 ps, -27.7 ps
     - -14.1 ps, -87.3 ps
   * - Hold WNS at FF after extraction
     - +2.9 ps
     - +2.5 ps
     - +1.9 ps

Without the repair, one net breaks a sign-off limit: the scan enable net ``scan_en_buffer_2_0_out``, a BUFx4 that
drives ten scan enable buffers over 365 um. The other 3,500 cells answer no limit of the specification. They are the
router's cures against crosstalk on nets into and over the lanes and RAMs and on long wires. The setting that turns
them off also keeps the repair of the one slew violation (variant C). On this database, repaired only at the global
route, the cures are worth about 10 to 15 ps of setup after extraction, which the post-route repair stage has to make
up, and they cost 280 um2 of cell area and wire. The router's own setting for them stands in ``tools/``. Variant runs
on one database each, so the few-ps differences between B and C have no measured spread.

The lane at 9,600 MT/s
----------------------

Release 1.2's lane meets the grade as it stands (diag-1: +72.9 ps of setup at SS, +10.8 ps of hold at FF, ports
+163.5 ps at 401.7 ps a side and about +130 ps at the 435.2 ps that the review's reserve puts outside them). We laid it
out again three times at the grade's constraints, and each layout drew more than the grade's power goal of 3.152 mW
in the workload, where release 1.2's lane draws 3.147 mW at 1.2 GHz. Every run used 8 threads and the bench's
workload at 833.33 ps.

.. list-table:: The lane at 9,600 MT/s (sign-off figures; power of the workload at TT)
   :header-rows: 1

   * - Layout
     - Change
     - Cells after synthesis
     - Cell area (um2)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Clock leaf buffers BUFx12 / BUFx8
     - Power (mW)
   * - Release 1.2 (diag-1, run lane-power-1)
     - laid out at 8,500 MT/s
     - 8,294
     - 1,842.2
     - +72.9
     - +10.8
     - 64 / 60
     - 3.147
   * - lane-layout-1 (lane-signoff-13)
     - laid out again at 9,600 MT/s
     - 8,418
     - 1,857.7
     - +129.8
     - +10.5
     - 85 / 26
     - 3.193
   * - lane-layout-2 (lane-signoff-14)
     - with the boundary reserve and without the router's crosstalk cures
     - 8,329
     - 1,855.7
     - +146.9
     - +11.0
     - 71 / 90
     - 3.213
   * - lane-layout-3 (lane-power-2, power only)
     - as lane-layout-2, with no BUFx12 among the tree's leaf buffers
     - 8,329
     - 1,845.2
     - +142.0 (flow)
     - +12.0 (flow)
     - 34 / 57
     - 3.203

Against release 1.2's lane scaled to 1.2 GHz, lane-layout-1's power rose mostly in the hclk tree, whose leaf buffers moved
from BUFx8 to BUFx12 (0.950 mW against 0.908 mW), and in 123 more hold cells. A tree with fewer BUFx12 leaves
(lane-layout-3) drew more still, and its breakdown was not kept. The lane's power at this grade turns on the tree builder's
draw rather than on a setting that we can justify, so the release keeps the lane of release 1.2: its synthesis and
layout stages read the constraints it was laid out with (``constraints/mdb_lane.layout.sdc``), and the rebuild gave
its final DEF byte for byte (``3c9bee86...``). Its timing views written with the grade's constraints equal release
1.2's, the slow and fast views byte for byte and the typical view but for two values 0.06 fs apart, so the period does
not enter them.

The top at 9,600 MT/s
---------------------

The top was laid out three times at the grade's constraints, each time from synthesis on 8 threads.

- Run layout-5 took release 1.2's flow as it stands, on lane-layout-1. The flow read +32.9 ps of setup at SS and
  +6.1 ps of hold at FF on the routed top, with 4,578.0 um2 of cells. Its sign-off was stopped once the repair
  measurement above had decided the next change.
- Run layout-6 turned the router's crosstalk cures off at the global route, on lane-layout-2. The repair at the global
  route then added 127 cells for slew and wire length in place of about 3,500, and hold repair added 408 more hold
  cells than in layout-5, for reasons that we did not trace. Sign-off of its placement, constraints,
  slack, electrical limits and power (run core-signoff-12) passed: +44.3 ps of setup at SS, +5.1 ps of hold at FF,
  4,438.6 um2 and 84.297 mW.
- Run layout-7 is layout-6's flow on the lane of release 1.2, with the detailed route's entry bar at 2% of the new
  period. It is the layout of the release.

.. list-table:: The top's layouts at 9,600 MT/s (flow figures of the routed top; sign-off where it ran)
   :header-rows: 1

   * - Figure
     - layout-5
     - layout-6
     - layout-7
   * - Lane
     - lane-layout-1
     - lane-layout-2
     - release 1.2's
   * - Setup at SS, flow (sign-off)
     - +32.9
     - +45.0 (+44.3)
     - +35.5 (+38.4)
   * - Hold at FF, flow (sign-off)
     - +6.1
     - +6.1 (+5.1)
     - +6.4 (+5.2)
   * - Cell area (um2)
     - 4,578.0
     - 4,438.6
     - 4,319.7
   * - Hold cells, share at FF
     - 1,032, 2.04%
     - 1,440, 2.69%
     - 1,068, 2.22%

Goals of the grade on bad inputs
--------------------------------

Each goal of the grade was seen to fail once, so that a figure whose name is mistyped cannot pass unread; the command
reports a goal whose figure the run did not measure as an error.

- The period goals of both levels failed on release 1.2's layouts timed with ``-D grade=8500`` (``--only
  slack,placement,goals``): ``fail period_hclk_ns: 0.94118 (at most 0.83334)``, ``fail period_rclk_ns: 1.8823 (at
  most 1.6667)`` at the lane and the four ``period_rclkK_ns`` at the top.
- The lane's power goal failed on its three layouts at the grade (``fail power_mw: 3.1926 (at most 3.152)``, 3.2128
  and 3.2031 mW).
- No layout at hand exceeds the cell area goals or the top's power goal, so a scratch copy of each configuration,
  outside the repository, lowered those bounds below the measured figures: ``fail cell_area_um2: 1842.2 (at most
  1800)`` at the lane, ``fail power_mw: 84.165 (at most 80)`` and ``fail cell_area_um2: 4319.7 (at most 4000)`` at
  the top of layout-7.

Release 1.3 against release 1.2
-------------------------------

Release 1.3's figures come from the layouts of commit ``6fbf421`` in the working build: the sign-off runs
lane-signoff-15 and core-signoff-13, the own checks flat-10 and the diagnosis of that ``make signoff``. Release
1.2's come from release-4 and, at 9,600 MT/s, from diag-1, flat-9 and the setup groups above. The lane is release 1.2's in both. Setup groups are the flow's extraction at SS, sign-off's worst
is given with them.

.. list-table:: Setup at SS by group at 9,600 MT/s, worst slack (ps)
   :header-rows: 1

   * - Group
     - Release 1.2's top
     - Release 1.3
   * - Map loop (RAM data, forwarding, adds, accumulator)
     - +11.9
     - +57.9
   * - RAM write inputs
     - +62.8
     - +76.8
   * - Host inputs and outputs
     - +26.3
     - +84.4
   * - ``lbt_`` stages
     - +14.0
     - +35.4
   * - Rank mux and read path
     - +34.4
     - +38.7
   * - Lane outputs into the top, top outputs into the lanes
     - +16.5, +52.0
     - over +100
   * - AHB and register file
     - +8.1
     - +65.8
   * - The rest
     - +11.1
     - +59.4
   * - Top, sign-off
     - +6.9
     - +38.4
   * - Flat, own check
     - +5.7
     - +35.2
   * - Top at 8,500 MT/s, sign-off
     - +114.8
     - +146.2

.. list-table:: Other figures of the top
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Hold at FF, top and flat
     - +5.9 ps, +4.7 ps
     - +5.2 ps, +4.3 ps
   * - hclk skew across the hierarchy at SS and FF (flat)
     - 29.6 ps, 29.4 ps
     - 22.2 ps, 32.3 ps
   * - RAM offset at SS and FF (flat)
     - 109.1 to 111.0 ps, 59.3 to 61.2 ps
     - 109.3 to 111.6 ps, 62.7 to 65.0 ps
   * - Lane register insertion at SS (flat)
     - 593.9 to 607.9 ps, mean 599.6 ps
     - 586.7 to 601.6 ps, mean 592.3 ps
   * - hclk port registers around the mean, sign-off
     - 20.9 ps (limit 47.1 ps)
     - 17.0 ps (limit 41.7 ps)
   * - Hold cells, share of cell area at FF
     - 1,118, 2.14%
     - 1,068, 2.22%
   * - SLVT cells
     - 5.77%
     - 4.42%
   * - Cells after synthesis, final
     - 21,986, 33,179
     - 22,541, 29,684
   * - Cells for slew, capacitance, fanout and wire length
     - 3,591 (308.1 um2)
     - 130 (11.5 um2)
   * - Clock tree cells
     - 698
     - 427
   * - Cell area
     - 4,570.5 um2
     - 4,319.7 um2
   * - Static IR drop
     - 1.24%
     - 1.33%

.. list-table:: Power of the top in the workload at TT by class (mW)
   :header-rows: 1

   * - Class
     - Release 1.2, 1.0625 GHz
     - Release 1.3, 1.2 GHz
   * - Clock tree
     - 3.876
     - 4.395
   * - Registers and clock gates
     - 7.486
     - 8.464
   * - Logic, with repair and port buffers
     - 1.501
     - 1.618
   * - Hold cells
     - 0.188
     - 0.173
   * - RAMs (typical-only view and stated power, estimate)
     - 65.076
     - 69.514
   * - Lanes (each lane's own run)
     - 11.164
     - 12.588
   * - Total
     - 89.291
     - 96.752
   * - Of which leakage
     - 0.806
     - 0.797

The workload lasts 59.1 us at 1.2 GHz against 63.2 us at 1.0625 GHz, since its register accesses run on fclk, so
power rose by 8.4% where the clock rose by 12.9%. Synthesis at the shorter period gave 555 more cells than at 941 ps,
and the layout then needed 261 fewer cells for setup repair and 3,461 fewer for the router's cures.

The hand-off views of layout-7 were built at the new periods and read back (run handoff-8): every hand-off SDC gave
sign-off's worst setup and hold slack of its level, mode and corner in a plain timer (the lane's setup +72.9 ps at SS
and the top's +38.4 ps, hold +10.8 ps and +5.2 ps at FF), and each bad case of the hand-off check failed as due, the
lane SDC with hclk at 800 ps among them. The same ``make signoff`` timed both layouts at 8,500 MT/s with
``-D grade=8500``: setup at SS +180.7 ps in the lane and +146.2 ps at the top, hold unchanged.

.. list-table:: Hold cells of the top at FF by endpoint group, release 1.2 and 1.3 (``make diagnosis``; means over each group's endpoints in ps)
   :header-rows: 1

   * - Group
     - Release 1.2: cells, um2
     - Release 1.3: cells, um2
     - Release 1.3: skew, data, cells' delay, slack
   * - Host write inputs
     - 269, 23.14
     - 234, 19.44
     - 37.5, 17.0, 49.8, 16.6
   * - ``lbt_in`` first stage
     - 278, 21.88
     - 150, 15.00
     - 33.9, 22.7, 42.2, 16.8
   * - DRAM inputs into the lanes
     - 520, 49.22
     - 520, 49.28
     - 20.8, 11.6, 63.1, 12.6
   * - Lane outputs into the top
     - none
     - 33, 2.55
     - 113.0, 158.9, 26.3, 57.6
   * - Register file and rank mux
     - none
     - 17, 1.20
     - 27.4, 67.0, 22.3, 46.4
   * - Scan paths
     - 50, 3.34
     - 98, 7.04
     - 26.8, 41.2, 32.2, 29.5
   * - AHB and the rest
     - 1, 0.06
     - 16, 1.21
     - 28.6, 78.3, 23.0, 52.7
   * - Total
     - 1,118, 97.64
     - 1,068, 95.72
     -

The ``lbt_in`` registers now sit 4.5 ps before the top registers' mean at SS and 10.4 ps at FF on average (skew
schedule report), so their inputs took 150 delay cells against 278. The cells added at the global route (33 on
lane outputs, 15 on the register file, 16 elsewhere) follow the router's repair without its crosstalk cures.

What failed on the way
----------------------

- The first grade file gave hclk as 833.333 ps, over the design's target of 0.83333 ns, and the ``sdc`` item of
  diag-1 failed; the periods are now 833.33 ps and 1666.66 ps.
- Three lanes laid out again at the grade missed its power goal (above). The release keeps release 1.2's lane.
- Run layout-5's sign-off and lane-layout-2's full run were stopped, or run only in part, once a later change had
  made them moot.
- The first ``make signoff`` on layout-7 stopped its diagnosis on a rule whose folder was defined below it, so the
  lane's setup groups were not written; the rule was fixed and ``make diagnosis`` run again on the same build.
- Release 1.2's power by class had split the RAMs' and lanes' power wrongly (``runs/hold_recovery.rst``).
