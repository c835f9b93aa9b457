Own checks on the final layouts
===============================

The sign-off command does not time the hierarchy flat, measure hclk skew and insertion across it, count hold
buffers or SLVT cells, or simulate scan shift and reset from an unknown state. Our own scripts do, on the final
layouts of both levels. Each prints one PASS or FAIL line per figure with its limit, fails when it can't run, and has
a bad case that must fail it.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - What it judges
   * - ``make check-flat-timing``
     - ``scripts/flat_timing.tcl``
     - setup and hold of both levels in one timer, func and shift at SS and FF; recovery and removal behind each
       lane reset pin; hclk skew, scheduled offsets and lane insertion in the func runs
   * - ``make check-cells``
     - ``scripts/check_cells.tcl``
     - hold-buffer share of cell area and SLVT share of cells, per level
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.tcl``
     - utilization at the floorplan and after placement, die aspect, channel widths (with pins, layers and chains)
   * - ``make check-reset-x``
     - ``scripts/reset_x_tb.sv``
     - no control output of ``mdb_core`` unknown after reset, on the RTL, with the lane's final netlist, and on both
       final netlists
   * - ``make check-scan-shift``
     - ``scripts/scan_shift_tb.sv``
     - a pattern through every chain of both final netlists

``make check-own`` runs them all and ``make check-own-bad`` runs the bad cases. The checks read the layouts as they
stand and rebuild nothing.

Release 1.3, run flat-10
------------------------

Run flat-10 is the ``make check-own`` of a ``make signoff`` in the working build on the layouts of commit
``6fbf421``: the lane of release 1.2 and the top of release 1.3 at 9,600 MT/s that the sign-off runs lane-signoff-15
and core-signoff-13 judged. The own checks read the grade's constraints and simulate at its periods. Every check
passed, with no FAIL line.

.. list-table:: Hold buffers at FF, run flat-10
   :header-rows: 1

   * - Level
     - Hold buffers
     - Hold-buffer area
     - Cell area
     - Share
     - Limit
   * - Lane (``mdb_lane``)
     - 959
     - 71.63 um\ :sup:`2`
     - 1,842.21 um\ :sup:`2`
     - 3.89%
     - under 8%
   * - Top (``mdb_core``)
     - 1,068
     - 95.72 um\ :sup:`2`
     - 4,319.73 um\ :sup:`2`
     - 2.22%
     - at most 5.0%
   * - Flat hierarchy, top and four lanes
     - 4,904
     - 382.24 um\ :sup:`2`
     - 11,688.57 um\ :sup:`2`
     - 3.27%
     - per level only

Of the top's 1,068 hold cells, 1,039 are the kit's delay cells (66 HB1xp67, 128 HB2xp67, 409 HB3xp67 and 436
HB4xp67) and 29 are BUFx2 and BUFx4. Flat timing read setup +35.2 ps at SS and hold +4.3 ps at FF in func mode,
+271.0 ps and +4.3 ps in shift mode, where the worst path is a crossing bounded by one hclk period (+378.9 ps at
941.18 ps in release 1.2), skew 22.2 ps at SS and 32.3 ps at FF, the least recovery slack behind a lane reset pin
614.1 ps (SS, ``u_lane3/hrst_n``) and the least removal figure 31.9 ps (FF, ``u_lane0/rrst_n``).

Release 1.2, run flat-8
-----------------------

Run flat-8 is the ``make check-own`` of the release run release-4 at commit ``10fcfcc``, on the lane of release 1.1
and the top of release 1.2 that the sign-off runs lane-signoff-12 and core-signoff-11 judged. Every check passed,
with no FAIL line; ``runs/release.rst`` quotes its lines. From release 1.2 the top's hold-buffer share is judged at
5.0% (``scripts/check_cells.tcl``), and its bad case ``tests/cases/cells_top_bad.def``, at 6.25%, failed as due.

.. list-table:: Hold buffers at FF, run flat-8
   :header-rows: 1

   * - Level
     - Hold buffers
     - Hold-buffer area
     - Cell area
     - Share
     - Limit
   * - Lane (``mdb_lane``)
     - 959
     - 71.63 um\ :sup:`2`
     - 1,842.21 um\ :sup:`2`
     - 3.89%
     - under 8%
   * - Top (``mdb_core``)
     - 1,118
     - 97.64 um\ :sup:`2`
     - 4,570.54 um\ :sup:`2`
     - 2.14%
     - at most 5.0%
   * - Flat hierarchy, top and four lanes
     - 4,954
     - 384.16 um\ :sup:`2`
     - 11,939.38 um\ :sup:`2`
     - 3.22%
     - per level only

Of the top's 1,118 hold cells, 1,080 are the kit's delay cells (81 HB1xp67, 115 HB2xp67, 590 HB3xp67 and 294
HB4xp67) and 38 are BUFx2 and BUFx4; ``runs/hold_recovery.rst`` gives them by endpoint group. Flat timing read setup +113.6 ps at SS and hold +4.7 ps at FF in func mode, +378.9 ps and +4.7 ps in shift
mode, skew 29.6 ps at SS and 29.4 ps at FF, the least recovery slack behind a lane reset pin 691.8 ps (SS,
``u_lane0/hrst_n``) and the least removal figure 31.9 ps (FF, ``u_lane3/rrst_n``).

Final layouts, run flat-4
-------------------------

Run flat-4 is the ``make check-own`` at the end of the clean ``make signoff`` at commit ``797b0a1``, on the layouts
that the sign-off runs lane-signoff-8 and core-signoff-6 judged. Every check passed, with no FAIL line::

    PASS setup func slow: WNS 78.7 ps, TNS 0.0 ps, limit 0 ps
    PASS hold func fast: WNS 12.1 ps, TNS 0.0 ps, limit 0 ps
    PASS setup shift slow: WNS 378.9 ps, TNS 0.0 ps, limit 0 ps
    PASS hold shift fast: WNS 12.1 ps, TNS 0.0 ps, limit 0 ps
    PASS skew slow: 13420 hclk registers, 581.3 to 611.4 ps, skew 30.1 ps, limit 100 ps
    PASS skew fast: 13420 hclk registers, 311.6 to 340.0 ps, skew 28.4 ps, limit 100 ps
    PASS offset slow: 12 RAM clock pins 105.8 to 107.7 ps early, limit 100 to 120 ps
    PASS offset fast: 12 RAM clock pins 59.9 to 61.6 ps early, limit 30 to 120 ps
    PASS insertion slow: 7936 lane registers 588.3 to 600.7 ps, mean 593.2 ps, limit 545 to 645 ps
    PASS recovery slow u_lane0/hrst_n: 2 checks, worst slack 616.2 ps, release slew 26.7 ps at the pin
    PASS hold mdb_lane: 959 hold buffers, 71.63 of 1842.21 um2 of cell area, 3.89%, limit under 8%
    PASS slvt mdb_lane: 26 of 10217 cells SLVT, 0.25%, limit 25%
    PASS hold mdb_core: 4292 hold buffers, 367.82 of 4808.95 um2 of cell area, 7.65%, limit under 8%
    PASS slvt mdb_core: 1335 of 35763 cells SLVT, 3.73%, limit 25%
    PASS utilization: 59.7% at the floorplan, target 58.0%        (lane)
    PASS utilization: 52.4% at the floorplan, target 52.0%        (top)
    PASS aspect: die 219.888 x 99.900 um, 2.20:1
    PASS lbt_stages: 0 of 144 lbt_stage registers outside the north strip
    PASS mdb_core chain 8: 2741 flops, 200 of 200 bits out as shifted in, limit 0 mismatches

The recovery checks behind every lane reset pin passed at both corners and in both modes; the least recovery slack
was 616.2 ps (func, SS, ``u_lane0/hrst_n``) and the least removal figure 31.9 ps (FF, ``u_lane3/rrst_n``). The
reset-X simulation found no control output unknown after reset on the RTL and on the final netlists, and every one
of the eleven chains shifted 200 of 200 bits through.

The hold-buffer share per level is taken from the two ``check-cells`` logs of the run. Each counts the buffers that
hold repair inserted, against the standard-cell area of its level, without macros, partitions, taps, fillers and
decaps. The flat hierarchy is not a level of its own. Its row adds four lane rows to the top row, since the top
places the one lane layout four times, and its share is the summed hold-buffer area over the summed cell area.

.. list-table:: Hold buffers at FF, run flat-4
   :header-rows: 1

   * - Level
     - Hold buffers
     - Hold-buffer area
     - Cell area
     - Share
     - Limit
   * - Lane (``mdb_lane``)
     - 959
     - 71.63 um\ :sup:`2`
     - 1,842.21 um\ :sup:`2`
     - 3.89%
     - under 8%
   * - Top (``mdb_core``)
     - 4,292
     - 367.82 um\ :sup:`2`
     - 4,808.95 um\ :sup:`2`
     - 7.65%
     - under 8%
   * - Flat hierarchy, top and four lanes
     - 8,128
     - 654.34 um\ :sup:`2`
     - 12,177.79 um\ :sup:`2`
     - 5.37%
     - per level only

The sections below describe the checks on earlier layouts.

Layouts measured before the write schedule change
-------------------------------------------------

The results below are from the lane with final stamp ``4c4f2180`` and the top with final stamp ``271346af``, built
from commit ``40e112d`` with the top's clock and route scripts as they stood in the working tree. The top's floorplan
and placement ran against the views of the previous lane layout, whose RTL differs from this one only in the reset
bypass, and its clock tree and routing ran against this one. The flat timing reads the lane netlist and parasitics in
place of any view. The floorplan figures come from the ``2_floorplan.def`` and ``3_place.def`` of the same runs. The
parasitics are the flow's own extraction (``final.spef``). No whole sign-off run of either level exists on these
layouts, so sign-off's extraction was not used.

Flat timing
-----------

Both final netlists are linked in one session of the router's timer per mode and corner, and each lane copy reads the
lane's parasitics with ``read_spef -path``. The top's constraints are read with ``::clock_tree_built`` set. They see
each lane as a block and hold none of its inner crossings, so the script also applies the crossing section of
``constraints/mdb_lane.sdc`` to each copy, with ``rclk`` taken as that lane's ``rclkK``. Without that section, the
func run at SS of an earlier layout showed -108.8 ps setup and -403.0 ps hold on the lanes' inner crossings. Every
session also requires a clean setup check and parasitics on every loaded driver.

.. list-table:: Slack, ps
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func
     - SS
     - 100.9
     - 0.0
     - 28.4
     - 0.0
   * - func
     - FF
     - 266.2
     - 0.0
     - 7.7
     - 0.0
   * - shift
     - SS
     - 463.1
     - 0.0
     - 28.4
     - 0.0
   * - shift
     - FF
     - 705.8
     - 0.0
     - 7.7
     - 0.0

The skew is taken over all 12,768 hclk registers, 5,480 in the top and 1,822 in each lane, at the clock pin midway
between early and late arrival, as the port budgets count it. The RAM clock pins are the one scheduled offset in
``build/mdb_core/reports/skew_schedule.txt``. The script measures it against the mean of all hclk registers, where
the schedule uses the mean of the top's registers alone, so the two differ by a few ps. We hold lane registers to
545 to 645 ps at SS, which is the 100 ps skew window centred on the 595 ps target. The skew limit already bounds how
far sinks may lie apart, so a tighter band would only restate it.

.. list-table:: hclk across the hierarchy, ps
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - register arrivals
     - 577.6 to 605.0
     - 307.6 to 330.8
     -
   * - skew outside the offsets
     - 27.4
     - 23.2
     - 100
   * - RAM clock pins early, measured flat
     - 105.3 to 107.5
     - 58.9 to 61.0
     - 100 to 120 at SS, 30 to 120 at FF
   * - RAM clock pins early, as scheduled
     - 106.6 to 108.7
     - 61.5 to 63.6
     - at most 120
   * - lane register insertion
     - 583.4 to 597.6, mean 589.1
     -
     - 545 to 645

Lane means at SS are 592.7, 588.7, 586.5 and 588.6 ps for lanes 0 to 3, and the top's is 591.3 ps.

Cell shares
-----------

Hold buffers are the instances that hold repair names ``holdN``. Their area and the cell area come from the LEF, over
each level's own standard cells, without macros, lanes, taps, fillers or decaps. The flow repairs hold at FF from the
clock tree on, so the share is the one that FF needs. SLVT cells are those whose master ends in ``_SL``.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers
     - Hold area (um2)
     - Cell area (um2)
     - Hold share
     - SLVT cells
     - SLVT share
   * - ``mdb_lane``
     - 570
     - 44.09
     - 1,762.28
     - 2.50% (limit under 8%)
     - 6 of 9,939
     - 0.06% (limit 25%)
   * - ``mdb_core``
     - 2,982
     - 259.76
     - 4,689.06
     - 5.54% (limit under 8%)
     - 1,469 of 34,619
     - 4.24% (limit 25%)

Floorplan
---------

These figures come from ``scripts/check_floorplan.tcl``, which CI already runs on the placed design, so we reuse it
rather than measure them again. Utilization must lie within 2 points of the target at the floorplan and may grow by
up to 8 points through placement. The die aspect may lie within 0.1 of 2.2. Routing moves neither the die nor the
lanes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mdb_lane``
     - ``mdb_core``
   * - utilization at the floorplan
     - 57.9% (target 58%)
     - 52.4% (target 52%)
   * - utilization placed
     - 60.0% (at most 66%)
     - 57.7% (at most 60%)
   * - die
     -
     - 219.888 by 99.900 um, 2.20:1
   * - channels between lanes
     -
     - 6.048 um, all three (at most 12)

Every other rule of the script (pins, layers, keep-outs, macros, chains) passed on both levels.

Four-state reset
----------------

The simulator starts from X with every input at an idle value, holds every reset low for 60 ns, releases the PHY
resets apart and ``ahb_hresetn`` just after an fclk edge, and then runs one AHB read of ``ID``, a write and a read
of ``IRQ_ENABLE`` (read back as ``4d444231`` and ``000003ff``). For 3 us after the last release it samples every
100 ps. The control outputs judged are every output except the data buses: ``host_rd_valid``, ``host_dly_code``,
``host_shadow_code``, ``host_vref_step``, ``dramK_wr_valid``, ``dramK_dly_code``, ``dramK_shadow_code`` and
``dramK_vref_step`` for each lane, ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_irq``, 23 ports of 192 bits.
``host_rd_data``, ``dramK_wr_data``, ``lbt_out``, ``ahb_hrdata`` and ``scan_out`` are counted but not judged.

.. list-table::
   :header-rows: 1

   * - Run
     - Control outputs unknown
     - Data outputs unknown
   * - RTL
     - 0 of 23 in 30,000 samples
     - none
   * - RTL top with the lane's final netlist
     - 0 of 23
     - ``scan_out`` in 29,960 samples
   * - both final netlists
     - 0 of 23
     - ``scan_out`` in every sample

``scan_out`` is unknown in the netlists because the last flop of several chains is a datapath flop without a reset,
which is expected. The lanes' FIFO assertions see unknown pointers before the resets reach them, so the bench holds
the design's assertions off until the release.

Scan shift
----------

Each level's final netlist runs in shift mode with every clock at the 10 ns tester period. A random pattern enters
every chain, and the 200 bits after the flush must leave ``scan_out`` delayed by the chain length of the stitch
report, inverted on chains of odd length. The top's chains 0 to 7 pass through the lanes.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains and lengths
     - Result
   * - ``mdb_lane``
     - 0: 1,816 (hclk), 1: 1,038 (rclk)
     - both pass
   * - ``mdb_core``
     - 0 to 7 through the lanes; 8 and 9: 2,739 (hclk); 10: 109 (fclk)
     - all 11 pass

Shift hold before the true-mux bypass
-------------------------------------

The first run, on the previous lane layout (final stamp ``ad9ed8c3``, top ``49a4c228``), failed flat hold in shift
at both corners. The failing endpoints were all D pins of hclk flops in the lanes (129 per lane from
``host_reset_on_rclk.held`` and one from ``rclk_reset_sync.held``), launched by rclk:

.. code-block:: text

   u_lane0/host_reset_on_rclk.held$_DFF_PN0_/CLK   155.95  (rclk0)
   u_lane0/host_reset_on_rclk.u_out/Y              289.53
   u_lane0/echo_reset_on_hclk.u_bypass/Y           329.58
   u_lane0/u_rd_fifo.owed[1]$_SDFFE_PP0P_/D        449.02
   clock hclk at the capture flop                  627.86
   slack (VIOLATED)                               -199.81

That bypass formed ``held & (rst_n_in | !scan_mode)``, so in scan mode the rclk synchronizer outputs still reached
hclk flops. The shift constraints time rclkK and hclk as one 10 ns tester clock, and at lane flops hclk arrives about
470 ps after rclk because the top balances it to 595 ps. Neither the lane's own timing nor sign-off's per-level run
sees this, since at the lane alone both trees are short. The bypass is now a true mux of NAND gates that selects the
reset pin in scan mode, which removes these paths.

.. list-table:: Shift hold, ps
   :header-rows: 1

   * - Corner
     - Before: WNS
     - Before: TNS
     - After: WNS
     - After: TNS
   * - SS
     - -199.8
     - -34,153.1
     - 28.4
     - 0.0
   * - FF
     - -123.8
     - -30,803.1
     - 7.7
     - 0.0

Bad cases
---------

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Failures found
   * - ``check-flat-timing-bad``
     - ``tests/cases/lane_clock_slow.tcl``: a lane netlist copy whose hclk root buffer is ``HB1xp67``
     - setup (-25.5 ps), hold (-71.8 ps), skew (141.3 ps), RAM offset (174.6 ps) and lane insertion (704.7 to
       718.9 ps) at SS
   * - ``check-flat-timing-bad``
     - ``tests/cases/lane_reset_cut.tcl``: a lane netlist and parasitics copy whose hclk synchronizer flops have their
       reset and data pins swapped
     - recovery and removal on every lane's ``hrst_n`` (no check behind the pin) and the constraint check (8 data pins
       unconstrained) at SS
   * - ``check-cells-bad``
     - ``tests/cases/cells_bad.def``: two hold buffers and two SLVT flops among five cells, with a tap and an SLVT
       filler
     - hold share 18.46%, SLVT share 40.00%
   * - ``check-reset-x-bad``
     - ``tests/cases/reset_sync_stuck.sv``: a reset synchronizer that never asserts, in place of the RTL's
     - 20 of 23 control outputs unknown from the release on
   * - ``check-scan-shift-bad``
     - ``tests/cases/scan_cut_netlist.tcl``: a lane netlist copy with the scan input of the middle flop of chain 0
       cut
     - chain 0 fails (0 of 200 bits), chain 1 passes
   * - ``check-floorplan-bad``
     - ``tests/cases/floorplan_bad.def``
     - 6 failures

Left unchecked
--------------

- The top's final netlist holds 8 buffer chains that start at a buffer whose input is on no net and end on no load,
  with port buffers such as ``input598`` among their cells. The AHB inputs that the slave ignores (``ahb_hburst``,
  ``ahb_hprot`` and ``ahb_htrans[0]``) connect to nothing. No timing path runs through these chains, and the flat
  timing counts those 8 inputs as unused. It does not judge floating inputs.
- The check of the schedule knows only the RAM offset. A new offset in the schedule fails it until the script is
  taught to find that offset's sinks.
- The lane crossings are taken from the lane's constraints by their section heading. A renamed section stops the
  flat timing rather than passing it.
- Hold buffers are recognized by their name. A hold fix made by resizing, or a buffer renamed by a later step, is not
  counted.
- The scan shift runs with zero-delay cell models, so it proves the order and connection of the chains, and the flat
  timing in shift covers their timing.
- The reset simulation drives idle inputs and three AHB transfers only. It does not show that the outputs stay known
  under traffic.

Final layouts
-------------

``make check-own`` ran again (run flat-3) on the layouts of commit ``dee4aff``, after the scan stitch stopped leaving
floating port buffers and the top was routed again (run core-route-2). Every figure passed, and the reset and scan
simulations gave the same result as above. From ``build/own_checks``::

    PASS setup func slow: WNS 95.6 ps, TNS 0.0 ps, limit 0 ps
    PASS hold func fast: WNS 7.7 ps, TNS 0.0 ps, limit 0 ps
    PASS skew slow: 12768 hclk registers, 580.7 to 600.3 ps, skew 19.6 ps, limit 100 ps
    PASS offset slow: 12 RAM clock pins 113.5 to 115.7 ps early, limit 100 to 120 ps
    PASS offset fast: 12 RAM clock pins 66.3 to 68.3 ps early, limit 30 to 120 ps
    PASS insertion slow: 7288 lane registers 584.9 to 598.9 ps, mean 590.5 ps, limit 545 to 645 ps
    PASS hold mdb_core: 3441 hold buffers, 291.99 of 4691.77 um2 of cell area, 6.22%, limit under 8%
    PASS slvt mdb_core: 1297 of 34242 cells SLVT, 3.79%, limit 25%

Shift mode gave setup +463.1 ps at SS and hold +7.7 ps at FF, and hclk skew at FF was 21.4 ps. The whole run took
three minutes.

Lane reset recovery and removal
-------------------------------

The lane's Liberty views give ``hrst_n`` and ``rrst_n`` one recovery figure each and no removal check, so the top's
timing against the views does not see the slew at these pins. Run flat-recovery-1 timed every recovery and removal
check behind each lane reset pin flat, through the lane netlist. It used ``scripts/flat_timing.tcl`` as changed in the
working tree on commit ``5fde5ba``, on the layouts of the final sign-off runs (lane final stamp ``4c4f2180``, top
``555668ab``). ``make check-flat-timing`` passed all four runs in two minutes on 4 threads.

- Each lane pin is followed through the lane netlist, and the path ends whose check is recovery or removal are kept.
  In func each pin reaches the two flops of its reset synchronizer. In shift the bypass adds the synchronizers that
  take the other domain's reset, so ``hrst_n`` reaches 6 checks and ``rrst_n`` 4.
- Recovery is timed against the release bound of the constraints (941.18 ps in func, 8,000 ps in shift, clock latency
  ignored). The constraints waive removal on the reset ports, so the script holds removal through the lane pins to a
  bound of 0 with latency ignored. That bound is our own, not the specification's.
- A negative recovery slack fails, and so does a lane pin with no recovery or removal check behind it. After this
  run the removal figures became NOTE lines, since the constraints waive removal on an asynchronous release and the
  bound of 0 is not a requirement; the excerpt below is from the run, before that change.
- The slew is the rising (release) slew at the cells that the pin drives inside the lane, late at recovery and early
  at removal.

The view figures come from one session by hand that is not part of ``make``: the top's final netlist and parasitics
with the lane's Liberty view of the same corner and the top's func constraints, and ``find_timing_paths -to`` each
lane pin with the same removal bound added.

.. code-block:: text

   PASS recovery slow u_lane1/hrst_n: 2 checks, worst slack 727.0 ps, release slew 51.6 ps at the pin, limit 0 ps
   PASS removal fast u_lane2/rrst_n: 2 checks, worst slack 4.4 ps, release slew 5.6 ps at the pin, limit 0 ps
   PASS recovery slow u_lane0/hrst_n: 6 checks, worst slack 7390.6 ps, release slew 28.3 ps at the pin, limit 0 ps

.. list-table:: Lane reset pins in func, flat against the lane view, ps
   :header-rows: 1

   * - Pin
     - Slew at SS
     - Recovery at SS, flat
     - Recovery at SS, view
     - View optimistic by
     - Removal at FF, flat
     - Removal at FF, view
   * - ``u_lane0/hrst_n``
     - 28.3
     - 589.6
     - 600.3
     - 10.7
     - 127.6
     - no check
   * - ``u_lane0/rrst_n``
     - 14.1
     - 907.2
     - 911.5
     - 4.3
     - 5.2
     - no check
   * - ``u_lane1/hrst_n``
     - 51.6
     - 727.0
     - 745.4
     - 18.4
     - 69.4
     - no check
   * - ``u_lane1/rrst_n``
     - 14.7
     - 907.6
     - 912.0
     - 4.4
     - 5.1
     - no check
   * - ``u_lane2/hrst_n``
     - 39.8
     - 758.3
     - 773.3
     - 15.0
     - 59.5
     - no check
   * - ``u_lane2/rrst_n``
     - 12.2
     - 909.3
     - 913.0
     - 3.7
     - 4.4
     - no check
   * - ``u_lane3/hrst_n``
     - 18.3
     - 686.2
     - 693.3
     - 7.1
     - 91.8
     - no check
   * - ``u_lane3/rrst_n``
     - 12.7
     - 909.3
     - 913.2
     - 3.9
     - 4.4
     - no check

At FF the view is 1.4 to 6.9 ps optimistic on recovery, at slews of 5.9 to 23.9 ps. The error comes from the view's
ideal edge. We timed the routed lane alone with its func constraints as the view is written (no port drivers) and set
a transition on both reset ports. At 0 ps its figures equal the view's, and they grow with the slew:

.. list-table:: Recovery figure of the lane alone at SS, ps
   :header-rows: 1

   * - Slew at the pin
     - 0
     - 28
     - 50
     - 100
     - 200
     - 320
   * - ``hrst_n``
     - 64.3
     - 75.0
     - 82.2
     - 94.7
     - 112.2
     - 128.9
   * - ``rrst_n``
     - -0.2
     - 7.8
     - 12.2
     - 18.9
     - 27.4
     - 34.9

At the pins' 320 ps transition limit the view is therefore 65 ps optimistic on ``hrst_n`` and 35 ps on ``rrst_n``.
Every slack is positive by a wide margin, so nothing needed fixing.

The bad case ``tests/cases/lane_reset_cut.tcl`` swaps the reset and data pins of the lane's hclk synchronizer flops,
in the netlist and the parasitics alike. The func run at SS then fails recovery and removal on all four ``hrst_n``
pins, each with no check behind it, and also the constraint check, which finds the flops' data pins unconstrained.

Left unchecked:

- The view comparison and the slew sweep ran by hand and are not repeated by ``make``.
- The removal figures rest on our own bound of 0. ``rrst_n`` has 4.4 ps against it at FF, and a small change could
  fail it although the constraints waive removal on these ports.
- Only the lane reset pins are counted. The top's own reset synchronizer is timed with everything else in the setup
  and hold figures.

Reset bypass inverter mutant
----------------------------

The lane's mutant run left one survivor in ``rtl/reset_sync.sv``: the input of the ``u_func_mode`` inverter of
``host_reset_on_rclk`` held at 0, so that the inverter's output is stuck at 1. The bypass gives ``held`` in func mode
and ``rst_n_in`` in scan mode. We worked the three single faults of the inverter through its NAND gates:

.. list-table::
   :header-rows: 1

   * - Fault
     - ``rst_n_out``, ``scan_mode`` = 0
     - ``rst_n_out``, ``scan_mode`` = 1
     - Seen at a port
   * - output stuck at 0 (input held at 1)
     - 0
     - ``rst_n_in``
     - yes, the domain never leaves reset
   * - input inverted
     - 0
     - ``rst_n_in | held``
     - yes, as above
   * - output stuck at 1 (input held at 0)
     - ``held``
     - ``rst_n_in | held``
     - no

Only the last can survive. In scan mode it differs from the RTL only while ``held`` is 1 and ``rst_n_in`` is 0, and
``rst_n_in`` clears ``held`` asynchronously, so that state does not last. No port shows it in either mode. In scan
mode the asserting edge of the reset waits for the clear of ``held`` to reach its output, a delay that no check of
function sees.

We therefore proved the mutated module equal to the RTL. ``make reset-sync-equiv`` makes a copy of
``rtl/reset_sync.sv`` with the edit ``tests/cases/reset_sync_func_mode_stuck1.sed``, synthesizes it and proves the
netlist against the RTL, with the prover's guard against new pulses on clocks and resets turned on. As in the level
proofs, the proof is one way: every run of the copy, from any start, is a run of the RTL from some start.
``make reset-sync-equiv-bad`` does the same with ``tests/cases/reset_sync_func_mode_stuck0.sed`` and passes only when
the prover finds a difference. Each target fails if its edit leaves the RTL unchanged.

.. list-table::
   :header-rows: 1

   * - Target
     - Copy
     - Verdict
     - Time
   * - ``make reset-sync-equiv``
     - output stuck at 1
     - equivalent, certificate checked
     - 3 s
   * - ``make reset-sync-equiv-bad``
     - output stuck at 0
     - not equivalent at ``rst_n_out``
     - 3 s

A copy with a buffer in place of the inverter, proved once by hand with the pulse guard off, was also found not
equivalent at ``rst_n_out``. It is not kept as a case.

Left unchecked:

- The later assertion edge in scan mode is a timing difference, and no check looks at it.
- The pulse guard of the prover works at its best effort and is no crossing sign-off.
