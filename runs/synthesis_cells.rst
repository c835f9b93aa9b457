Synthesis: cells by unit and the outline
========================================

This is the synthesis of both levels that set the outline: ``make synth`` on the first complete RTL, with the write
FIFO at its chosen depth of 24, the slow-corner (SS) Liberty of RVT, LVT and SLVT cells, effort high and 8
threads. The lane is synthesized alone and the top with ``mdb_lane`` as a black box. Every RTL register keeps its
flop. The input stamps of the run were ``003d816f`` (lane) and ``1d026127`` (top), in
``build/LEVEL/1_synth.stamp``. The figures below come from ``build/LEVEL/reports/synth_units.csv`` and
``synth_flavors.csv``. An earlier run with the write FIFO at depth 16 gave a lane of 7,880 cells, 2,621 flops and
1,291.6 um2.

Cells by unit
-------------

Area is standard-cell area from Liberty, before the scan swap. The top's RAMs are counted apart.

.. list-table:: ``mdb_lane``
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - ``u_cmp``
     - 2,989
     - 632
     - 405.5
   * - ``u_rd_fifo``
     - 1,160
     - 704
     - 264.1
   * - ``u_regs``
     - 1,171
     - 328
     - 188.1
   * - ``u_rx``
     - 991
     - 258
     - 148.1
   * - ``u_tx``
     - 651
     - 66
     - 99.0
   * - ``u_wr_fifo``
     - 1,145
     - 866
     - 281.9
   * - reset synchronizers (five)
     - 15
     - 10
     - 4.0
   * - lane level (port logic, ties)
     - 296
     - 0
     - 15.4
   * - total
     - 8,418
     - 2,864
     - 1,406.1

.. list-table:: ``mdb_core``
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - ``u_host_cmp``
     - 5,607
     - 1,195
     - 788.8
   * - ``u_recenter``
     - 4,236
     - 1,094
     - 609.3
   * - ``u_core_regs``
     - 3,108
     - 724
     - 472.4
   * - ``u_map0`` to ``u_map5`` (each, without its RAM)
     - 904 to 910
     - 232
     - 128.2 to 128.5
   * - ``u_rank_mux``
     - 754
     - 393
     - 151.5
   * - ``u_lbt_pipe``
     - 576
     - 288
     - 109.2
   * - ``u_reg_bridge``
     - 376
     - 149
     - 65.5
   * - ``u_host_if``
     - 265
     - 197
     - 63.4
   * - ``u_ahb_slave``
     - 139
     - 54
     - 23.3
   * - ``u_hrst_sync``
     - 4
     - 2
     - 0.8
   * - top level (port logic, ties)
     - 1,340
     - 84
     - 94.4
   * - total
     - 21,845
     - 5,572
     - 3,148.4

The lane has 2,864 flops against the plan's estimate of about 2,300, most of the difference in the write FIFO at
depth 24 (866 flops), and 8,418 cells, below the plan's 10,000 to 13,000 and far below the 21,000 first estimated.
The top has 5,572 flops and 21,845 cells against its estimate of 14,000; the host comparator and the recentering
controller make up almost half of it.

SLVT cells are 12 of 8,418 in the lane (0.1%) and 132 of 21,845 at the top (0.6%), well within the 25% limit. The
rest is RVT (lane 7,654, top 19,376) and LVT (lane 752, top 2,337).

Outline
-------

Scan flops are larger than the plain ones by 0.0729 um2 (SDFHx1 against DFFHQNx1), and every plain flop is swapped
after the floorplan, so the sizes below count them. The flops of the reset synchronizers (ten in the lane, two at
the top) keep their asynchronous reset and stay plain.

Lane:

- standard cells after the swap: 1,406.1 + 2,854 x 0.0729 = 1,614.2 um2;
- core at 58%: 1,614.2 / 0.58 = 2,783 um2, taken as 34.992 x 79.650 um = 2,787.1 um2 (57.9%);
- the die adds 0.432 um east and west and 0.540 um north and south for the pins, so the lane footprint is 35.856 x
  80.730 um = 2,894.7 um2.

Top:

- standard cells after the swap: 3,148.4 + 5,570 x 0.0729 = 3,554.5 um2, and the RAMs 6 x 8.36 x 33.6 = 1,685.4 um2;
- top area at 52%: (3,554.5 + 1,685.4) / 0.52 = 10,077 um2;
- die core: 4 x 2,894.7 + 10,077 = 21,656 um2, which at 2.2:1 is about 218 x 99 um.

The RAM arrangement follows from the height. The west block stands between the north strip and the south edge, at
most 84 um at this height. Two columns of three RAMs need 3 x 33.6 + 2 x 2.16 = 105.1 um and do not fit, so the
RAMs stand in three columns of two (69.4 um). The west column is mirrored (MY) and the two others are as drawn
(R0). The west and middle columns face a shared map column of 12.15 um, and the east column faces a second map
column of 7.78 um, so the west block is 3 x 8.36 + 12.15 + 7.78 = 45.01 um wide.

The four lanes and the gaps of 6.048 um west of lane 0, between the lanes and east of lane 3 take the rest of the
width. Solved for 2.2:1 and 52%, that sets the lane at 35.86 um wide and so 80.73 um tall, and the north strip takes
the remaining 15.12 um:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 219.888 x 99.900 um, 2.20:1
   * - core
     - 219.024 x 98.820 um, margins 0.432 um east and west, 0.540 um north and south
   * - core height
     - 2.97 (south margin) + 80.73 (lane) + 15.12 (north strip) = 98.82 um
   * - lane origins (x)
     - 51.840, 93.744, 135.648, 177.552 um, at y = 3.51 um
   * - channels
     - 6.048 um between lanes, 6.38 um west of lane 0, 6.048 um east of lane 3
   * - top area
     - 21,643.9 - 4 x 2,894.7 = 10,065.0 um2
   * - starting utilization
     - lane 57.9%, top 52.1% (measured on the floorplan DEF)

Widths are multiples of the 0.054 um site, heights of the 0.27 um row, and lane origins of 0.432 um, on both the
cell grid and the M5 tracks, so that each lane's pins meet the top's on track. The settings are in
``flow/mdb_lane.tcl`` and ``flow/mdb_core.tcl``, and ``make check-floorplan`` holds the placed layout to them.
