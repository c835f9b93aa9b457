Release 1.0
===========

Run release-1 is one ``make signoff SIGNOFF_FLAGS=--release`` at commit ``2d133a6``, in a fresh clone beside the
working checkout with an empty ``build/``, on 8 threads. It synthesized and laid out both levels to GDS, ran the
sign-off command with its release bars on the lane (run lane-signoff-9) and on the top (run core-signoff-7), then the
own checks (run flat-5), and built and checked the hand-off views (run handoff-4). The whole run took 78 minutes,
the first 22 of them beside a CI run on 4 threads. Both final DEFs are byte for byte those of the run set at
``797b0a1`` (``signoff_final.rst``), so every figure of that set stands again and the layout pictures in
``pictures/`` show the released layouts.

Sign-off
--------

With ``--release`` the command runs every check and allows no open item. In the clone beside the working checkout the
lock comparison applied and passed at both levels.

Lane, run lane-signoff-9::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 122 s
    PASS  clocks       16 of 16 items passed, 342 s
    PASS  bench        15 of 15 items passed, 559 s
    PASS  mutants      2 of 2 items passed, 899 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=8294 die_area_um2=2894.7 core_area_um2=2787.1 cell_area_um2=1842.2 wire_length_um=51039
    power_mw=2.7912 period_ns=0.94118 setup_slack_ns=0.18073 hold_slack_ns=0.010825 timed_endpoints=12582 ...
    SIGNOFF PASS mdb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, run core-signoff-7::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 352 s
    PASS  ir           2 of 2 items passed, 822 s
    PASS  drc          3 of 3 items passed, 889 s
    PASS  clocks       16 of 16 items passed, 1284 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... synth_cells=22342 die_area_um2=21967 core_area_um2=21644 cell_area_um2=4809 wire_length_um=2.4688e+05
    power_mw=90.266 period_ns=0.94118 setup_slack_ns=0.077632 hold_slack_ns=0.014323 timed_endpoints=26617 ...
    SIGNOFF PASS mdb_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and an empty ``not_run`` list.

Own checks
----------

Run flat-5 passed every own check with the figures of flat-4: flat setup +78.7 ps at SS and hold +12.1 ps at FF,
hclk skew 30.1 ps at SS and 28.4 ps at FF, RAM clock pins 105.8 to 107.7 ps early at SS and 59.9 to 61.6 ps at FF,
lane insertion 588.3 to 600.7 ps (mean 593.2 ps), hold buffers 3.89% of the lane's cell area and 7.65% of the
top's, SLVT 0.25% and 3.73%, utilization 59.7% and 52.4% at the floorplan, channels 6.048 um, die 2.20:1, and every
scan chain shifted 200 bits through the final netlists::

    PASS skew slow: 13420 hclk registers, 581.3 to 611.4 ps, skew 30.1 ps, limit 100 ps
    PASS offset slow: 12 RAM clock pins 105.8 to 107.7 ps early, limit 100 to 120 ps
    PASS hold mdb_core: 4292 hold buffers, 367.82 of 4808.95 um2 of cell area, 7.65%, limit under 8%

Hand-off views
--------------

Run handoff-4 built every view in ``build/handoff`` and read each back. Both abstracts have the layout's size and a
pin for every port, each Liberty view has every port, and each of the 24 SDC figures equals sign-off's::

    PASS mdb_lane.func.ff.sdc hold func at FF: 10.8 ps against sign-off's 10.8 ps
    PASS mdb_core.func.ss.sdc setup func at SS: 77.6 ps against sign-off's 77.6 ps
    PASS mdb_core.shift.ss.sdc setup shift at SS: 572.4 ps against sign-off's 572.4 ps

The three bad cases failed as due::

    FAIL mdb_lane.lef: ports without a pin shape: 1 rd_valid
    FAIL mdb_lane.lef: pins that the netlist lacks: 1 rd_valid_moved
    FAIL mdb_lane.func.ss.sdc: messages while reading
    FAIL mdb_lane.func.ss.sdc: setup differs from sign-off, mdb_lane.func.ss.sdc setup func at SS: 139.6 ps against sign-off's 180.7 ps

Not run or not judged
---------------------

- The command found no antenna rules in the kit, no ``[[fault]]``, no ``[[rebuilt]]`` view and nothing frozen, and
  said so (N/A).
- DRC judges the kit's deck apart from the rules that stock blocks break too (12 rules and 17,384 markers in the
  lane, 15 rules and 34,216 markers in the top), as the command states. At the top the deck ran on 44 of the die's
  220 windows, drawn by the command; the other windows were not checked in this run.
- The kit has no LVS deck. The command traced the GDS's metal and vias to the cells' pins and extracted no device,
  and it traced the lanes in the top to their pins only.
- Equivalence and the RTL comparison held ``scan_en`` at 0 and did not compare the scan outputs. The scan chains
  are covered by the own shift simulation instead.
- The top's crossing check did not search shift mode or the crossings inside the lanes; the lane's own run checks
  those.
- The RAMs have a typical view only and no layout, so power, IR drop and timing through them are estimates.
- The Liberty views of both levels were read back for their pins only; their arcs were not compared with flat
  timing.
