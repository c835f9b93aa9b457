Hold and area recovery of the top (release 1.2)
===============================================

Release 1.1's top met hold at FF with 4,292 hold buffers, 7.60% of its cell area against the specification's 8%,
and grew from 21,976 cells after synthesis to 36,052 in its final netlist. Release 1.2 lays the top out again from
the RTL of release 1.1 with the hold paid for at its causes. The lane keeps its layout of release 1.1.

Diagnosis
---------

We read the final layout of release 1.1's top (the ECO'd top of run release-3) with its extracted parasitics at FF in
func mode, one corner in the session. ``scripts/hold_groups.tcl`` follows each hold buffer through later hold
buffers and up to four levels of logic to the timing endpoints that it feeds, and reports the worst hold path to each
of them. ``scripts/hold_groups.py`` puts each buffer into the group of its worst endpoint and splits that path into
the skew between launch and capture clock (after common-path credit), the capture's hold time, the data delay
without the hold buffers, the hold buffers' own delay and the slack left. The stage that added a buffer is the first
stage DEF that holds it. Figures are means over the group's endpoints, in ps.

.. list-table:: Hold buffers of release 1.1's top at FF, by endpoint group
   :header-rows: 1

   * - Group
     - Buffers
     - Area (um2)
     - Endpoints
     - Skew
     - Hold time
     - Data
     - Buffers' delay
     - Slack
     - Added at CTS / GRT / route
   * - Host write inputs
     - 800
     - 67.48
     - 132
     - 50.4
     - 5.5
     - 16.7
     - 83.0
     - 33.7
     - 561 / 150 / 89
   * - ``lbt_in`` first stage
     - 698
     - 61.67
     - 144
     - 48.5
     - 6.0
     - 25.9
     - 70.4
     - 31.9
     - 433 / 145 / 120
   * - Lane outputs into the top
     - 271
     - 21.88
     - 143
     - 109.0
     - 5.1
     - 167.1
     - 26.1
     - 69.2
     - 0 / 271 / 0
   * - DRAM inputs into the lanes
     - 1,603
     - 143.07
     - 260
     - 20.8
     - 43.6
     - 13.1
     - 90.0
     - 28.7
     - 1,451 / 78 / 74
   * - RAM inputs
     - 2
     - 0.15
     - 2
     - -31.2
     - 50.0
     - 50.9
     - 16.7
     - 39.0
     - 0 / 0 / 2
   * - Register file and rank mux
     - 43
     - 3.40
     - 24
     - 20.7
     - 5.3
     - 73.2
     - 23.7
     - 60.9
     - 2 / 29 / 12
   * - AHB and the fclk side
     - 54
     - 4.20
     - 49
     - 8.3
     - 4.0
     - 29.7
     - 13.7
     - 21.1
     - 17 / 0 / 37
   * - Scan paths (func mode, as repaired)
     - 664
     - 53.33
     - 471
     - 13.6
     - 8.3
     - 40.4
     - 22.7
     - 31.2
     - 135 / 277 / 252
   * - The rest
     - 157
     - 12.64
     - 124
     - 20.3
     - 3.6
     - 72.5
     - 18.5
     - 52.5
     - 3 / 153 / 1
   * - All
     - 4,292
     - 367.82
     - 1,403
     -
     -
     -
     -
     -
     - 2,602 / 1,103 / 587

No group holds top outputs into the lanes: those paths start at top registers and cross enough wire and logic. The
DRAM input bits pass through the top straight to the lanes' ``dq_`` pins, so they form a group of their own.

Causes, read from the worst paths of each group:

- Host write inputs and ``lbt_in``: the capture clock against the port reference. The input delay counts from the
  clock arrival at the reference register chosen nearest the mean, at its early arrival (321 ps mean insertion at
  FF, the reference's early arrival 293 ps), while the capture register is timed at its late arrival (342 ps for
  ``u_host_if.wr_data[27]``), and the two share only the hclk port, so no common-path credit applies. About 50 ps of
  skew meets 17 to 26 ps of data path, and the minimum input delay of 0 is the specification's.
- DRAM inputs into the lanes: the input minimum of 0 at the rclk port, since the top has no rclk register to take a
  reference from, against the lane's capture at its ``rclk`` pin (21 ps behind the port buffer at FF) plus the hold
  that the lane's timing view asks at its ``dq_`` pins for its own tree (44 ps). About 65 ps a bit.
- Scan paths: chains stitched by location put neighbours on different leaves (13.6 ps of skew after common-path
  credit), against 40 ps of wire and clock-to-output.
- Lane outputs, register file, AHB and the rest: little real need. Their endpoints kept 21 to 69 ps of slack.
- Every group: a repair margin far larger than the gap between the flow's timing and sign-off's. Each of the clock
  tree, global route and post-route stages repaired to 10 ps on its own estimate, and each buffer adds 10 to 20 ps,
  so the buffered endpoints ended 21 to 39 ps over zero where the flow's final extraction and sign-off differed by
  0.1 ps. The estimates were close: on a layout of release 1.2's RTL with the flow of release 1.1 (run layout-0
  below), 95% of the hold endpoints under 60 ps lost less than 1.4 ps between the placement estimate and the
  extracted route, and 99% less than 9.6 ps. Against the global-route estimate the figures were 2.6 and 12.4 ps.
- The hold buffers were BUFx2 (2,408) and BUFx4 (1,884), about 14 and 19 ps at FF. The kit's delay cells HB1xp67
  to HB4xp67, barred with every fractional-drive cell, give twice the delay per area.

Cells from synthesis to the final netlist (release 1.0's layout, on which the ECO of release 1.1 added 289 cells),
from ``scripts/cell_origins.py`` over the stage DEFs. Synthesis cells lose about 700 cells at the clock tree stage,
where repair merges and remaps logic.

.. list-table:: Cells of release 1.1's top by origin
   :header-rows: 1

   * - Origin
     - After placement
     - After the clock tree
     - After the global route
     - Final (1.0)
     - Final (1.1)
   * - Synthesis cells
     - 22,340
     - 21,645
     - 21,641
     - 21,641
     - 21,641
   * - Setup repair
     - 4,404
     - 5,677
     - 5,628
     - 5,628
     - 5,628
   * - Hold buffers
     - 0
     - 2,602
     - 3,705
     - 4,292
     - 4,292
   * - Slew, capacitance, fanout and wire length
     - 157
     - 145
     - 2,147
     - 2,161
     - 2,263
   * - Port buffers
     - 1,159
     - 1,158
     - 1,158
     - 1,158
     - 1,158
   * - Clock tree
     - 0
     - 634
     - 634
     - 634
     - 634
   * - Scan enable and scan port buffers
     - 248
     - 247
     - 247
     - 247
     - 247
   * - Ties and ECO cells
     - 2
     - 2
     - 2
     - 2
     - 189
   * - Total
     - 28,310
     - 32,110
     - 35,162
     - 35,763
     - 36,052

Power of release 1.1's top in the workload at TT, from the sign-off run's instance table
(``scripts/power_classes.py``). The RAM figure rests on the typical-only RAM view and is an estimate; the lanes count
with their own runs.

.. list-table:: Power of release 1.1's top by class (mW)
   :header-rows: 1

   * - Class
     - Power
   * - Clock tree (634 cells)
     - 3.956
   * - Registers and clock gates
     - 7.475
   * - Logic
     - 1.501
   * - Hold buffers
     - 1.108
   * - RAMs
     - 35.076
   * - Lanes
     - 41.165
   * - Total
     - 90.281
   * - Of which leakage
     - 0.799

Fixes
-----

The plan (*MDB core plan*, Hold plan) pays each class at its cause, and an independent review of it is in *Design
review*, Hold plan review. In the flow:

- Hold repair takes the HB1xp67 to HB4xp67 delay cells, which every other repair keeps barred (``hold_cells`` in
  ``flow/mdb_core.tcl``, ``repair_hold`` in ``flow/load.tcl``). A trial on the clock-tree stage of layout-0, with its
  hold buffers taken out and repaired again to the same 10 ps, needed 1,074 cells and 97.6 um2 with them against 2,706
  cells and 224.0 um2 without, with the same setup slack.
- Each stage repairs only the endpoints under its margin (``-hold_missed_only``): 4 ps at the clock tree, 0 at the
  global route and 6 ps after detailed routing, where the trigger is 5 ps. The margins come from the measured drift
  above and from the review (H5).
- The skew schedule may put padding buffers ahead of a branch whenever every tap and size leave it more than the
  4 ps schedule tolerance early. Before, it did so only beyond half a chain step (31.7 ps), and layout-3 left the lanes
  15 ps early.
- No port register is scheduled early and no RTL changed. The plan gives the reasons.

Runs
----

Every run below lays the top out from the RTL of release 1.1 with the lane of release 1.1, on 8 threads. Figures are
the flow's own, from its final extraction: setup at SS, hold at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Hold area (um2)
     - Share
     - Cell area (um2)
     - Setup (ps)
     - Hold (ps)
   * - layout-0
     - flow of release 1.1
     - 4,089
     - 345.06
     - 7.17%
     - 4,812.49
     - +51.4
     - +11.2
   * - layout-1
     - delay cells, margins 4, 0 and 5 ps
     - 2,266
     - 166.85
     - 3.61%
     - 4,628.26
     - +47.6
     - +6.1
   * - layout-2
     - and only missed endpoints repaired
     - 1,205
     - 104.51
     - 2.28%
     - 4,577.49
     - +46.8
     - +5.5
   * - layout-3
     - and 6 ps after routing (review H5)
     - 1,206
     - 104.57
     - 2.28%
     - 4,577.55
     - +46.8
     - +6.1
   * - layout-4
     - and padding ahead of an early branch
     - 1,118
     - 97.64
     - 2.14%
     - 4,570.54
     - +112.4
     - +5.8

What failed on the way:

- layout-1: the global route found 89 endpoints under 0 ps and its hold repair added 1,162 buffers, since the
  repair also pads endpoints that meet the margin narrowly. Its post-route repair was not needed.
- layout-3: the lanes came out 14.7 ps early at SS after routing, and six rounds of the schedule ECO could not move
  them, since the lane branch already hung at its latest tap with the smallest first buffer. Flat timing then read the
  lane registers at 579.6 ps on average against the 595 ps target, and the RAM offset against the mean of all hclk
  registers at 101.3 ps, 1.3 ps inside its limit. Layout-4 puts one padding buffer ahead of the lane branch and lands
  the lanes 4.1 ps late.
- A tree of its own for the 276 port registers, tried on the placement of layout-0, reached them 164 ps below its
  root against 387 ps for the register tree. Hung at the schedule it would have given those registers some 340 ps of
  clock path at SS that the registers they feed do not share, and it was not taken further.
- Cells for slew, capacitance, fanout and wire length grew from 2,161 in release 1.0's layout to 3,591 in layout-4,
  and layout-0 had 3,535. They are not hold cells: one of them follows a delay cell. The router's repair at the global
  route buffers 2,564 nets that run into or over the lanes and RAMs for sharper edges, which no limit of the
  specification asks for. We left it on.

Sign-off runs on layout-1 and layout-3 were stopped part way, once the flow's figures had decided the next change;
every check that they finished passed. An own-check run on layout-3 was made on 4 threads in a build laid out on 8,
so it laid the lane's stages out again, and its figures are not used. Run core-signoff-10 judged layout-4 and passed
every check but ``levels``, which read a lane run made before the RTL of release 1.1 was merged; the release run
below passes it.

Release 1.2 against release 1.1
-------------------------------

Release 1.1's figures come from its release run release-3 (the ECO'd top, runs eco1-signoff-3 and flat-7) and from
the diagnosis above. Release 1.2's come from the release run release-4 at ``10fcfcc`` (runs core-signoff-11, flat-8
and the ``make diagnosis`` step of ``make signoff``), whose flow figures equal those of layout-4: 1,118 hold cells in
4,570.54 um2, +112.4 ps and +5.8 ps. The two DEFs were not compared, since layout-4's build was not kept.

.. list-table:: Hold buffers of the top at FF by endpoint group, func mode
   :header-rows: 1

   * - Group
     - 1.1 buffers
     - 1.1 area (um2)
     - 1.1 mean slack (ps)
     - 1.2 buffers
     - 1.2 area (um2)
     - 1.2 mean slack (ps)
   * - Host write inputs
     - 800
     - 67.48
     - 33.7
     - 269
     - 23.14
     - 12.0
   * - ``lbt_in`` first stage
     - 698
     - 61.67
     - 31.9
     - 278
     - 21.88
     - 12.4
   * - Lane outputs into the top
     - 271
     - 21.88
     - 69.2
     - 0
     - 0
     -
   * - DRAM inputs into the lanes
     - 1,603
     - 143.07
     - 28.7
     - 520
     - 49.22
     - 12.5
   * - RAM inputs
     - 2
     - 0.15
     - 39.0
     - 0
     - 0
     -
   * - Register file and rank mux
     - 43
     - 3.40
     - 60.9
     - 0
     - 0
     -
   * - AHB and the fclk side
     - 54
     - 4.20
     - 21.1
     - 1
     - 0.06
     - 15.4
   * - Scan paths
     - 664
     - 53.33
     - 31.2
     - 50
     - 3.34
     - 21.2
   * - The rest
     - 157
     - 12.64
     - 52.5
     - 0
     - 0
     -
   * - All
     - 4,292
     - 367.82
     -
     - 1,118
     - 97.64
     -

In release 1.2, 1,079 of the 1,118 hold cells come from the clock tree stage, 25 from the global route and 14 from
the repair after detailed routing. The host and ``lbt_in`` inputs keep the skew of release 1.1 (49.9 and 47.3 ps on
average, against 50.4 and 48.5), since the plan leaves the port registers unscheduled; they are paid with delay cells
to about 12 ps instead of 32 ps.

.. list-table:: Cells of the top from synthesis to the final netlist
   :header-rows: 1

   * - Origin
     - 1.1 final
     - 1.2 placed
     - 1.2 clock tree
     - 1.2 global route
     - 1.2 final
   * - Synthesis cells
     - 21,641
     - 21,974
     - 21,470
     - 21,442
     - 21,442
   * - Setup repair
     - 5,628
     - 4,724
     - 5,079
     - 4,932
     - 4,932
   * - Hold buffers
     - 4,292
     - 0
     - 1,079
     - 1,104
     - 1,118
   * - Slew, capacitance, fanout and wire length
     - 2,263
     - 237
     - 261
     - 3,581
     - 3,591
   * - Port buffers
     - 1,158
     - 1,148
     - 1,148
     - 1,148
     - 1,148
   * - Clock tree
     - 634
     - 0
     - 698
     - 698
     - 698
   * - Scan enable and scan port buffers
     - 247
     - 248
     - 248
     - 248
     - 248
   * - Ties and ECO cells
     - 189
     - 2
     - 2
     - 2
     - 2
   * - Total
     - 36,052
     - 28,333
     - 29,985
     - 33,155
     - 33,179

Release 1.1's synthesis cells are those of release 1.0's netlist (22,342 cells), and the cells that its ECO stage
added stand under ties and ECO cells and under slew repair. Release 1.2 is laid out from the synthesis of release
1.1's RTL, 21,976 cells by the sign-off command's count.

.. list-table:: The top's figures, release 1.1 against release 1.2
   :header-rows: 1

   * - Figure
     - Specification
     - Release 1.1 (release-3)
     - Release 1.2 (release-4)
   * - Cell area
     - at most 4,838.3 um2 (goal of release 1.2)
     - 4,838.34 um2
     - 4,570.54 um2
   * - Hold buffers at FF
     - at most 5.0% of cell area from release 1.2 (8% before)
     - 4,292, 367.82 um2, 7.60%
     - 1,118, 97.64 um2, 2.14%
   * - Final cells
     - none
     - 36,052
     - 33,179
   * - Setup at SS, sign-off, worst of func and shift
     - positive
     - +76.9 ps
     - +114.8 ps
   * - Hold at FF, sign-off
     - positive
     - +14.3 ps
     - +5.9 ps
   * - Flat setup at SS and hold at FF
     - positive
     - +74.5 ps and +12.1 ps
     - +113.6 ps and +4.7 ps
   * - hclk skew across the hierarchy, flat, SS and FF
     - 100 ps
     - 30.8 and 29.3 ps
     - 29.6 and 29.4 ps
   * - RAM offset against the mean hclk register, flat, SS
     - 100 to 120 ps early
     - 105.4 to 107.2 ps
     - 109.1 to 111.0 ps
   * - RAM offset, flat, FF
     - 30 ps or more early
     - 59.6 to 61.4 ps
     - 59.3 to 61.2 ps
   * - Insertion at lane flops, flat, SS
     - 595 ps (545 to 645)
     - 588.3 to 600.7 ps, mean 593.2 ps
     - 593.9 to 607.9 ps, mean 599.6 ps
   * - hclk port registers against the mean leaf arrival, sign-off, worst corner
     - 47.1 ps
     - 13.4 ps
     - 20.9 ps (FF; 17.7 ps at SS)
   * - SLVT cells
     - at most 25%
     - 3.74%
     - 5.77%
   * - Static IR drop
     - 1.5%
     - 1.24%
     - 1.24%
   * - Wire length
     - none
     - 251,481 um
     - 253,834 um
   * - Power in the workload at TT
     - at most 90.28 mW (goal of release 1.2)
     - 90.281 mW
     - 89.291 mW

.. list-table:: Power of the top in the workload at TT by class (mW)
   :header-rows: 1

   * - Class
     - Release 1.1
     - Release 1.2
   * - Clock tree
     - 3.956 (634 cells)
     - 3.876 (698 cells)
   * - Registers and clock gates
     - 7.475
     - 7.486
   * - Logic
     - 1.501
     - 1.501
   * - Hold buffers
     - 1.108
     - 0.188
   * - RAMs (typical-only view, estimate)
     - 35.076
     - 35.076
   * - Lanes (each lane's own run)
     - 41.165
     - 41.165
   * - Total
     - 90.281
     - 89.291
   * - Of which leakage
     - 0.799
     - 0.806

The RAM and lane rows above split the macros' power wrongly: the lanes count with 4 x 2.791 mW (11.164 mW), and the
RAMs with their Liberty power of 35.076 mW and the 5 mW that the limits state for each beside it (65.076 mW in all).
``scripts/power_classes.py`` reads the lanes' share from the sign-off report since release 1.3; the totals stand.

What the release gives up, each within its limit: hold at FF is met with about 6 ps at the top and 5 ps flat instead of
12 to 14 ps, since no stage pads an endpoint beyond its margin; the hclk port registers spread 20.9 ps around the
mean instead of 13.4 ps; SLVT rose from 3.74% to 5.77% of the cells; and the router's repair for slew, capacitance,
fanout and wire length adds 3,591 cells (2,263 in release 1.1), which the plan did not address.
