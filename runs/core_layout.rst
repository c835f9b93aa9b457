Top layout and sign-off
=======================

The top was laid out on the routed lane's LEF and timing views: clock tree with the RAM offset, repair at SS and
FF, global and detailed routing to M7 with the lanes kept to M1 to M5, a scheduling ECO on the routed database,
fill and GDS (``make mdb_core-final``).

Clock tree and schedule
-----------------------

The RAM and lane clock pins come off hclk before the tree builder runs. It builds the register tree, and a chain of
ten BUFx4 below the hclk pin brings the register tree to 595 ps. A branch for the RAMs and one for the four lane pins
each tap that chain at the depth they need, so that the lane flops, 155 ps inside the lane, land at 595 ps and the
RAM pins about 107 ps early. Placement estimates missed the routed tree by about 10 ps, so the ECO stage reads the
schedule on the extracted layout and resizes or re-taps the first buffers of each branch. From
``build/mdb_core/reports/skew_schedule.txt`` of run core-route-1::

    RAM clock pins   slow        106.6    108.7  100 to 120
    RAM clock pins   fast         61.5     63.6  at least 30
    map loop setup, RAM read data to the accumulator     slow        138.3
    hold at the RAM inputs                               fast         36.6

.. list-table:: Insertion at SS and FF, ps
   :header-rows: 1

   * - Sinks
     - SS mean (least to most)
     - FF mean
   * - top registers
     - 591.3 (577.6 to 605.0)
     - 318.1
   * - lane registers (pin plus the lane view's insertion)
     - 588.0 to 594.2
     - 311.2 to 317.4
   * - RAM clock pins
     - 483.7
     - 255.6

Skew across the hierarchy outside the RAM offset is 27.4 ps at SS and 25.5 ps at FF, against 100 ps. The RAM offset
is the one scheduled offset. Register insertion lands within about 11 ps of 595 from one layout to the next, because
the ECO can only resize the last buffer of the register chain.

Routing
-------

The 242 long ``lbt_in`` nets are held to M6 and M7, and cross the lanes on M7. (Since run lbt-north-1 the first
``lbt_`` stage stands at the north edge, and the long nets are those between the two stages; see
``lbt_stages.rst``.) The tightest spot after global
routing is the north pin edge of lane 1, where one early run left 456 router violations; the final global route has
no overflow and the detailed route no violation.

Sign-off
--------

Run core-signoff-1, at commit ``40e112d`` with the top's scripts as they stood in the working tree, 33 minutes.
Timing, clocks, electrical, DRC, LVS, grid, IR drop (1.243% against the top's 1.5% share), power (78.3 mW with
5 mW a RAM), equivalence and the RTL check passed. The figures::

    setup_slack_func_SS_ns=0.100224 hold_slack_func_FF_ns=0.009601 clock_latency_ns=0.587 clock_skew_ns=0.0243
    clock_slew_ps=34.8 cell_area_um2=4689.1 utilisation_pct=83.6 router_violations=0 lines_percent=99.6
    branches_percent=99.6 mutants_percent=96.7 control_mutants_percent=100

These failed for the design:

- ``gatesim``: from one random start the lane's write FIFO pointer assertion fired at the first clock edge, before
  any reset had acted, because the bench's first reset level was already low at time zero and the reset
  synchronizers saw no falling edge. The bench now raises every reset at time zero and lowers it 0.1 ns later.
- ``structure``: the AHB inputs that the slave ignores by specification were not listed, and the scan stitch had
  taken a placement buffer between ``scan_in`` and its port buffer as the port buffer, leaving eight buffers with a
  floating input. The stitch now removes such buffers and stops on one that drives anything else.
- ``crossings``: two crossings of the bridge's reset state had no entry, and the raw resets reach the lanes' pins,
  which the reset scheme takes for flops. The lanes' pins now have an entry of their own.
- ``levels`` and ``record``: the lane had no passing whole run on this GDS, and no figures were recorded.

The hold-buffer share is 5.54% of the top's cell area at FF (2,982 cells), under the 8% limit.
