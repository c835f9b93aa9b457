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
