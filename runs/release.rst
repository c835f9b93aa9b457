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

Release 1.1
===========

Run release-3 is one ``make signoff SIGNOFF_FLAGS=--release`` at commit ``720af75``, in a fresh clone beside the
working checkout with an empty ``build/``, on 8 threads. It synthesized and laid out both levels of release 1.0 to
GDS, compared both final DEFs with ``signoff/release-1.0.sha256``, patched the RTL and bench for release 1.1,
synthesized the patched top, ran the ECO stage on the released top, ran the sign-off command with its release bars
on the lane (run lane-signoff-11), the top of release 1.0 (run core-signoff-9) and the ECO'd top (run
eco1-signoff-3), then the own checks on the lane and the ECO'd top (run flat-7), and built and checked the hand-off
views of release 1.1 (run handoff-6). The whole run took 82 minutes, the first 14 of them beside a CI run on 4
threads. The commits after ``720af75`` change documents and run records only.

An earlier release run, release-2 at ``03e5e06`` (the same build files; the commits since change documents only),
reached the same three verdict lines and the same ECO'd DEF, and was cut off by a shutdown of the machine while its
own checks ran. Its own checks and hand-off were never finished and nothing of them is recorded.

Release 1.0 rebuilt
-------------------

Both final DEFs of release 1.0, rebuilt from the release's RTL and scripts, are byte for byte those recorded at its
release::

    build/mdb_core/final.def: OK
    build/mdb_lane/final.def: OK

The ECO'd top's final DEF has the SHA-256 ``a239a528...`` of eco-6 and of release-2.

Sign-off
--------

With ``--release`` the command runs every check and allows no open item. In the clone beside the working checkout the
lock comparison applied and passed for all three designs.

Lane, run lane-signoff-11 (figures as lane-signoff-9)::

    PASS  slack        36 of 36 items passed, 102 s
    PASS  mutants      2 of 2 items passed, 676 s
    figures: ... synth_cells=8294 die_area_um2=2894.7 core_area_um2=2787.1 cell_area_um2=1842.2 wire_length_um=51039
    power_mw=2.7912 period_ns=0.94118 setup_slack_ns=0.18073 hold_slack_ns=0.010825 timed_endpoints=12582 ...
    SIGNOFF PASS mdb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top of release 1.0, run core-signoff-9 (figures as core-signoff-7)::

    PASS  slack        42 of 42 items passed, 268 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... synth_cells=22342 die_area_um2=21967 core_area_um2=21644 cell_area_um2=4809 wire_length_um=2.4688e+05
    power_mw=90.266 period_ns=0.94118 setup_slack_ns=0.077632 hold_slack_ns=0.014323 timed_endpoints=26617 ...
    SIGNOFF PASS mdb_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults

ECO'd top of release 1.1, run eco1-signoff-3 (figures as eco1-signoff-1)::

    PASS  frozen       5 of 5 items passed, 241 s
    PASS  equiv        6 of 6 items passed, 256 s
    PASS  slack        42 of 42 items passed, 266 s
    PASS  drc          3 of 3 items passed, 895 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... synth_cells=21976 die_area_um2=21967 core_area_um2=21644 cell_area_um2=4838.3 wire_length_um=2.5148e+05
    power_mw=90.281 period_ns=0.94118 setup_slack_ns=0.076926 hold_slack_ns=0.014323 timed_endpoints=26641 ...
    SIGNOFF PASS mdb_core_eco1: 31 passed; not applicable: antenna, rebuilt, faults

All three reports carry ``"release": true`` and an empty ``not_run`` list.

Own checks
----------

Run flat-7 passed every own check on the lane and the ECO'd top: flat setup +74.5 ps at SS and hold +12.1 ps at FF,
hclk skew 30.8 ps at SS and 29.3 ps at FF, RAM clock pins 105.4 to 107.2 ps early at SS and 59.6 to 61.4 ps at FF,
lane insertion 588.3 to 600.7 ps (mean 593.2 ps), hold buffers 3.89% of the lane's cell area and 7.60% of the ECO'd
top's, SLVT 0.25% and 3.74%, the four-state reset check with ``STATUS`` and ``MAP_STATUS`` read known after reset in
the RTL, the lane netlist in the RTL top and the final netlists, and every scan chain shifted 200 bits through the
final netlists, chain 8 with the six new flag registers::

    PASS skew slow: 13426 hclk registers, 582.1 to 612.8 ps, skew 30.8 ps, limit 100 ps
    PASS offset slow: 12 RAM clock pins 105.4 to 107.2 ps early, limit 100 to 120 ps
    PASS hold mdb_core: 4292 hold buffers, 367.82 of 4838.34 um2 of cell area, 7.60%, limit under 8%
    PASS final status registers: STATUS 0000000c and MAP_STATUS 00000000 read known
    PASS mdb_core chain 8: 2747 flops, 200 of 200 bits out as shifted in, limit 0 mismatches

The floorplan check of the top reads the floorplan and placement stages of release 1.0, which the ECO does not
change, and so counts chain 8 at its released 2,741 flops; the shift simulation reads the ECO'd netlist.

After the run, ``make check-own-bad`` on the same build (not part of ``make signoff``) saw every bad case of the own
checks fail as due, the flag without reset among them::

    check-flat-timing-bad: 5 failures, each expected one among them
    check-flat-timing-bad: 9 failures, each expected one among them
    check-cells-bad: 2 failures, each expected one among them
    check-floorplan-bad: failures found: 6
    check-reset-x-bad: 20 failures, each expected one among them
    check-reset-x-bad: 1 failures, each expected one among them
    check-scan-shift-bad: 1 failures, each expected one among them

Hand-off views
--------------

Run handoff-6 built every view of release 1.1 in ``build/handoff`` from the lane and the ECO'd top, and read each
back. Both abstracts have the layout's size and a pin for every port, each Liberty view has every port, and each of
the 24 SDC figures equals sign-off's::

    PASS mdb_lane.func.ff.sdc hold func at FF: 10.8 ps against sign-off's 10.8 ps
    PASS mdb_core.func.ss.sdc setup func at SS: 76.9 ps against sign-off's 76.9 ps
    PASS mdb_core.func.ff.sdc hold func at FF: 14.3 ps against sign-off's 14.3 ps
    PASS mdb_core.shift.ss.sdc setup shift at SS: 572.3 ps against sign-off's 572.3 ps

The three bad cases failed as due::

    FAIL mdb_lane.lef: ports without a pin shape: 1 rd_valid
    FAIL mdb_lane.lef: pins that the netlist lacks: 1 rd_valid_moved
    FAIL mdb_lane.func.ss.sdc: messages while reading
    FAIL mdb_lane.func.ss.sdc: setup differs from sign-off, mdb_lane.func.ss.sdc setup func at SS: 139.6 ps against sign-off's 180.7 ps

Not run or not judged
---------------------

- The command found no antenna rules in the kit, no ``[[fault]]`` and no ``[[rebuilt]]`` view, and said so (N/A).
- DRC judges the kit's deck apart from the rules that stock blocks break too (17,384 markers in 12 rules in the lane,
  34,216 in 15 rules in the top of release 1.0 and 34,393 in the ECO'd top), as the command states. At both tops the
  deck ran on 44 of the die's 220 windows, drawn by the command; the other windows were not checked in this run.
- The kit has no LVS deck. The command traced the GDS's metal and vias to the cells' pins and extracted no device,
  and it traced the lanes in the top to their pins only.
- Equivalence and the RTL comparison held ``scan_en`` at 0 and did not compare the scan outputs. The scan chains,
  the new flag registers' places in chain 8 included, are covered by the own shift simulation instead.
- The ECO'd top's mutant draw on the patched RTL fell on no line of the change; it left one survivor, the top's late
  flag register reset to the value it already has, as in release 1.0. The new bench checks were seen to fail on
  broken copies of the patched RTL made by hand (``runs/eco1.rst``).
- The top's crossing check did not search shift mode or the crossings inside the lanes; the lane's own run checks
  those.
- The RAMs have a typical view only and no layout, so power, IR drop and timing through them are estimates.
- The Liberty views of both levels were read back for their pins only; their arcs were not compared with flat
  timing.

Release 1.2
===========

Run release-4 is one ``make signoff SIGNOFF_FLAGS=--release`` at commit ``10fcfcc``, in a fresh clone beside the
working checkout with an empty ``build/``, on 8 threads. It synthesized and laid out the lane to GDS with its views,
found its final DEF byte for byte that of release 1.1 (``signoff/mdb_lane.def.sha256``), synthesized the top from
the RTL of release 1.1 and laid it out to GDS with the hold plan of release 1.2, ran the sign-off command with its
release bars on the lane (run lane-signoff-12) and on the top (run core-signoff-11), then the own checks (run
flat-8), built and checked the hand-off views (run handoff-7) and wrote the top's diagnosis
(``build/mdb_core/reports/diagnosis``). The whole run took 63 minutes, the first 19 of them beside a CI run on 4
threads, and exited with status 0. The commits after ``10fcfcc`` change documents and run records only.

Lane DEF::

    build/mdb_lane/final.def: OK

Sign-off
--------

With ``--release`` the command runs every check and allows no open item. In the clone beside the working checkout the
lock comparison applied and passed for both levels.

Lane, run lane-signoff-12 (figures as lane-signoff-11)::

    PASS  slack        36 of 36 items passed, 107 s
    PASS  mutants      2 of 2 items passed, 725 s
    figures: ... synth_cells=8294 die_area_um2=2894.7 core_area_um2=2787.1 cell_area_um2=1842.2 wire_length_um=51039
    power_mw=2.7912 period_ns=0.94118 setup_slack_ns=0.18073 hold_slack_ns=0.010825 timed_endpoints=12582 ...
    SIGNOFF PASS mdb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top of release 1.2, run core-signoff-11 (figures as core-signoff-10 on layout-4)::

    PASS  slack        42 of 42 items passed, 306 s
    PASS  drc          3 of 3 items passed, 735 s
    PASS  mutants      2 of 2 items passed, 820 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... synth_cells=21976 die_area_um2=21967 core_area_um2=21644 cell_area_um2=4570.5 wire_length_um=2.5383e+05
    power_mw=89.291 period_ns=0.94118 setup_slack_ns=0.1148 hold_slack_ns=0.0059 timed_endpoints=26641 ...
    SIGNOFF PASS mdb_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports carry ``"release": true`` and an empty ``not_run`` list. The goals of ``signoff/mdb_core.toml`` hold
cell area at most 4,838.3 um2 and power at most 90.28 mW; the report gives 4,570.54 um2 and 89.291 mW. The top's
worst setup path at SS is an ``lbt_in`` port path, and its worst hold path at FF runs from ``dram2_rd_data[9]`` into
``u_lane2``. The top's port registers lie within 20.9 ps of the mean hclk leaf arrival (FF; limit 47.1 ps), its IR
drop is 1.24% and its clock skew 32.8 ps.

Own checks
----------

Run flat-8 passed every own check on the lane and the top of release 1.2::

    PASS setup func slow: WNS 113.6 ps, TNS 0.0 ps, limit 0 ps
    PASS hold func fast: WNS 4.7 ps, TNS 0.0 ps, limit 0 ps
    PASS skew slow: 13426 hclk registers, 583.9 to 613.6 ps, skew 29.6 ps, limit 100 ps
    PASS skew fast: 13426 hclk registers, 308.6 to 338.0 ps, skew 29.4 ps, limit 100 ps
    PASS offset slow: 12 RAM clock pins 109.1 to 111.0 ps early, limit 100 to 120 ps
    PASS offset fast: 12 RAM clock pins 59.3 to 61.2 ps early, limit 30 to 120 ps
    PASS insertion slow: 7936 lane registers 593.9 to 607.9 ps, mean 599.6 ps, limit 545 to 645 ps
    PASS hold mdb_lane: 959 hold buffers, 71.63 of 1842.21 um2 of cell area, 3.89%, limit under 8.0%
    PASS slvt mdb_lane: 26 of 10217 cells SLVT, 0.25%, limit 25%
    PASS hold mdb_core: 1118 hold buffers, 97.64 of 4570.54 um2 of cell area, 2.14%, limit at most 5.0%
    PASS slvt mdb_core: 1916 of 33179 cells SLVT, 5.77%, limit 25%
    PASS final status registers: STATUS 0000000c and MAP_STATUS 00000000 read known
    PASS mdb_core chain 8: 2744 flops, 200 of 200 bits out as shifted in, limit 0 mismatches
    PASS mdb_core chain 9: 2744 flops, 200 of 200 bits out as shifted in, limit 0 mismatches
    PASS mdb_core chain 10: 109 flops, 200 of 200 bits out as shifted in, limit 0 mismatches
    check_floorplan mdb_core: 0 failed

Shift mode gave setup +378.9 ps at SS and hold +4.7 ps at FF in flat timing. The floorplan check read 52.2% at the
top's floorplan and 57.9% placed, 6.048 um channels and every ``lbt_`` stage register in its strip. Every scan chain
of both levels shifted 200 bits through the final netlists, and the four-state reset check passed on the RTL, the
lane netlist in the RTL top and the final netlists.

After the run, ``make check-own-bad`` on the same build (not part of ``make signoff``) saw every bad case of the own
checks fail as due, the top's hold-share check at its new bar among them::

    check-flat-timing-bad: 4 failures, each expected one among them
    check-flat-timing-bad: 9 failures, each expected one among them
    check-cells-bad: 2 failures, each expected one among them
    FAIL hold mdb_core: 1 hold buffers, 0.07 of 1.17 um2 of cell area, 6.25%, limit at most 5.0%
    check-cells-bad: 1 failures, each expected one among them
    check-floorplan-bad: failures found: 6
    check-reset-x-bad: 20 failures, each expected one among them
    check-reset-x-bad: 1 failures, each expected one among them
    check-scan-shift-bad: 1 failures, each expected one among them

The first flat-timing bad case, which delays the lanes' hclk, expects the skew and insertion checks to fail. It gave
4 failures (hold at SS, skew, RAM offset and insertion) where release 1.1 gave 5; release 1.1's record does not name
its failures, so the one that dropped out is not known.

Hand-off views
--------------

Run handoff-7 built every view of release 1.2 in ``build/handoff`` from the lane and the top, and read each back.
Both abstracts have the layout's size and a pin for every port, each Liberty view has every port, and each of the 24
SDC figures equals sign-off's::

    PASS mdb_lane.func.ff.sdc hold func at FF: 10.8 ps against sign-off's 10.8 ps
    PASS mdb_core.func.ss.sdc setup func at SS: 114.8 ps against sign-off's 114.8 ps
    PASS mdb_core.func.ff.sdc hold func at FF: 5.9 ps against sign-off's 5.9 ps
    PASS mdb_core.shift.ss.sdc setup shift at SS: 554.9 ps against sign-off's 554.9 ps

The three bad cases failed as due (4 failures, as in release 1.1).

Not run or not judged
---------------------

- As in release 1.1: no antenna rules in the kit, no ``[[fault]]`` and no ``[[rebuilt]]`` view (N/A); DRC judged
  apart from the 15 rules that stock blocks break too (34,681 unjudged markers in the top, 17,384 in the lane), on 44
  of the top's 220 windows; no LVS deck, so the command traced metal and vias to the cells' pins; equivalence with
  ``scan_en`` at 0 and the scan outputs left to the own shift simulation; the top's crossing check not searching
  shift mode or the lanes' insides; RAMs with a typical view only and no layout.
- The release run's top was not compared byte for byte with layout-4, whose build was not kept; their flow figures
  are equal.

Release 1.1 rebuilt beside it
-----------------------------

After the release run, run rebuild-1.1 built the hand-off views of release 1.1 with ``make handoff`` at ``v1.1``
(``720af75``) in a clone with an empty ``build/`` on 8 threads, to compare what release 1.2 claims to keep. Its
ECO'd top's final DEF has the SHA-256 ``a239a528...`` of release 1.1. Against release-4:

- the lane's final DEF, LEF abstract, three Liberty views and netlist are byte for byte equal; its GDS differs only
  in the header's dates (equal by KLayout's layout comparison), and its SPEF only in its ``*DATE`` line;
- the top's LEF abstract is byte for byte equal, and so are the ``PINS`` sections and die areas of the two tops'
  final DEFs;
- the top's hand-off SDCs differ in their port delays, which count from the mean leaf arrival
  (``doc/integration.rst``).

At ``720af75`` a ``make handoff`` from an empty ``build/`` stopped once the top was laid out, with no rule for
``build/mdb_core/reports/scan_chains.txt``, which the ECO stage names as an input and the stitch stage writes
without a rule of its own; a second ``make handoff`` went on and passed. Release-3 ran ``make signoff``, the
release's rebuild command, at that commit from an empty ``build/`` and did not stop there; why the one target stops
and the other did not was not looked into. ``main`` no longer names that file as a prerequisite.

Release 1.3
===========

Run release-5 is one ``make signoff SIGNOFF_FLAGS=--release`` at commit ``fcdc7ea``, in a fresh clone beside the
working checkout with an empty ``build/``, on 8 threads. It built the lane from the constraints it was laid out with
and the top at 9,600 MT/s to GDS with their views, found both final DEFs byte for byte those recorded in
``signoff/`` (the lane's that of releases 1.1 and 1.2, the top's that of layout-7), ran the sign-off command with its
release bars and the grade's goals on the lane (run lane-signoff-16) and on the top (run core-signoff-14), timed both
at 8,500 MT/s (run signoff-8500-2), then ran the own checks (run flat-11), wrote the diagnosis and built and checked
the hand-off views at the new periods (run handoff-9). The whole run took 69 minutes, the first 20 of them beside a
CI run on 4 threads, and exited with status 0. The commits after ``fcdc7ea`` change
documents and run records only. A CI run at ``fcdc7ea`` (``.ci/run``, empty ``HOME``, 4 threads) passed beside it in
1,182 s.

Final DEFs::

    build/mdb_lane/final.def: OK
    build/mdb_core/final.def: OK

Sign-off
--------

With ``--release`` the command runs every check and allows no open item. In the clone beside the working checkout the
lock comparison applied and passed for both levels. Both reports carry ``"release": true`` and an empty ``not_run``
list, and every figure equals that of the working build's runs lane-signoff-15 and core-signoff-13 on the same
layouts.

Lane, run lane-signoff-16::

    PASS  slack        36 of 36 items passed, 118 s
    PASS  power        4 of 4 items passed, 620 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=8294 die_area_um2=2894.7 core_area_um2=2787.1 cell_area_um2=1842.2 wire_length_um=51039
    power_mw=3.1469 period_ns=0.83333 setup_slack_ns=0.072884 hold_slack_ns=0.010825 timed_endpoints=12582 ...
    SIGNOFF PASS mdb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, run core-signoff-14::

    PASS  slack        42 of 42 items passed, 290 s
    PASS  drc          3 of 3 items passed, 746 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... synth_cells=22531 die_area_um2=21967 core_area_um2=21644 cell_area_um2=4319.7 wire_length_um=2.5308e+05
    power_mw=96.752 period_ns=0.83333 setup_slack_ns=0.038372 hold_slack_ns=0.005185 timed_endpoints=26641 ...
    SIGNOFF PASS mdb_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The goals of the grade hold: hclk at 0.83333 ns and every rclk at 1.6667 ns on both levels, the top's power 96.752 mW
(at most 100.85 mW) and cell area 4,319.7 um2 (at most 4,838.3 um2), the lane's 3.147 mW (at most 3.152 mW) and
1,842.2 um2 (at most 1,934.3 um2). The top's worst setup path at SS is ``lbt_in[115]`` into its first stage
(+38.4 ps), and its worst hold path at FF runs from ``u_map1.acc_data[40]`` to ``u_map1.req_counts[3]`` (+5.2 ps),
inside the map loop. The top's port registers lie within
17.0 ps of the mean hclk leaf arrival (limit 41.7 ps), its IR drop is 1.33% and its clock skew 31.9 ps.

At 8,500 MT/s (``-D grade=8500 --only slack``, each level on its own output folder) the lane read +180.7 ps of
setup at SS and the top +146.2 ps, with hold as at the grade, and each run passed its 36 and 42 items.

Own checks
----------

Run flat-11 passed every own check, with the figures of flat-10 (``runs/own_checks.rst``)::

    PASS setup func slow: WNS 35.2 ps, TNS 0.0 ps, limit 0 ps
    PASS hold func fast: WNS 4.3 ps, TNS 0.0 ps, limit 0 ps
    PASS skew slow: 13426 hclk registers, 581.6 to 603.8 ps, skew 22.2 ps, limit 100 ps
    PASS skew fast: 13426 hclk registers, 305.4 to 337.7 ps, skew 32.3 ps, limit 100 ps
    PASS offset slow: 12 RAM clock pins 109.3 to 111.6 ps early, limit 100 to 120 ps
    PASS offset fast: 12 RAM clock pins 62.7 to 65.0 ps early, limit 30 to 120 ps
    PASS insertion slow: 7936 lane registers 586.7 to 601.6 ps, mean 592.3 ps, limit 545 to 645 ps
    PASS hold mdb_lane: 959 hold buffers, 71.63 of 1842.21 um2 of cell area, 3.89%, limit under 8.0%
    PASS hold mdb_core: 1068 hold buffers, 95.72 of 4319.73 um2 of cell area, 2.22%, limit at most 5.0%
    PASS slvt mdb_core: 1313 of 29684 cells SLVT, 4.42%, limit 25%
    PASS mdb_core chain 8: 2744 flops, 200 of 200 bits out as shifted in, limit 0 mismatches
    PASS final status registers: STATUS 0000000c and MAP_STATUS 00000000 read known

Hand-off views
--------------

Run handoff-9 built the hand-off views of both levels at the new periods and read them back. Each of the 24 hand-off
SDCs (two levels, two modes, three corners) gave sign-off's worst setup and hold slack in a plain timer, for
example::

    PASS mdb_lane.func.ss.sdc setup func at SS: 72.9 ps against sign-off's 72.9 ps
    PASS mdb_core.func.ss.sdc setup func at SS: 38.4 ps against sign-off's 38.4 ps
    PASS mdb_core.shift.ff.sdc hold shift at FF: 5.2 ps against sign-off's 5.2 ps

and each bad case of the check failed as due, the lane's func SDC with hclk at 800 ps among them (39.6 ps against
sign-off's 72.9 ps).

Bad cases
---------

``make check-own-bad check-def-bad`` on the release build failed every bad case as due: flat timing (a slow lane
clock root, a cut reset pin), the cell shares (the top's hold share at 6.25%), the floorplan, the four-state reset
check, the scan shift and the DEF check. The lane's line of the DEF check's bad case holds release 1.2's lane
checksum, which is also release 1.3's, so only the top's line fails there.

Release 1.2 rebuilt
-------------------

During release 1.3's work a fresh clone at ``10fcfcc`` built both levels on 8 threads (``make mdb_lane-final
mdb_lane-views mdb_core-final``, run rebuild-1.2), and both final DEFs matched ``signoff/release-1.2.sha256``: the
lane ``3c9bee86...`` and the top ``6f684c30...``, the checksums of release-4 at the same commit. ``signoff lock``
passes at ``10fcfcc``.

Release 1.4
===========

Run release-6 is one ``make signoff SIGNOFF_FLAGS=--release`` at commit ``e3179b8``, in a fresh clone beside the
working checkout with an empty ``build/``, on 8 threads. It built the lane (its cells those of release 1.3, with its
spares in the free sites), the base top with its spares and the top with ECO 2 to GDS with their views, found the
three final DEFs byte for byte those recorded in ``signoff/``, ran the sign-off command with its release bars and the
grade's goals on the lane (run lane-signoff-18), the base top (run core-signoff-18) and the ECO'd top (run
eco2-signoff-4), timed the lane and the ECO'd top at 8,500 MT/s (run signoff-8500-3), then ran the own checks on the
lane and the ECO'd top (run flat-13), wrote the diagnosis of the base and built and checked the hand-off views (run
handoff-10). The whole run took 82 minutes, the first 21 of them beside a CI run on 4 threads (ci-18, passed), and
exited with status 1, since two levels fail. Every figure equals that of the working build's runs on the same layouts.

Final DEFs::

    build/mdb_lane/final.def: OK
    build/mdb_core/final.def: OK
    build/mdb_core_eco2/final.def: OK

Sign-off
--------

::

    SIGNOFF PASS mdb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL mdb_core (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL mdb_core_eco2 (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, faults

The two tops fail on one check, and on the same pins::

    FAIL  electrical   11 of 13 items passed, 165 s
            fail slew/func/SS: 23 pins over; worst load_slew11448/A 0.3754 ns (at most 0.32), scan_en_buffer_0_127/A
            0.3754 ns (at most 0.32) [open: 23 scan enable pins over the 320 ps slew limit at SS, ...]

The miss stands in ``tb/pending``, which ``--release`` does not accept, so the two tops are not signed off. The ECO'd
top passes its frozen check (no change to base layers, ports, pins, pin order or outline; 109 nets rerouted),
equivalence with the patched synthesis and with the patched RTL, its bench, coverage (99.8% of lines, 99.8% of
branches) and mutants (30 of 30 and 20 of 20). At 8,500 MT/s setup at SS is +180.7 ps in the lane and +114.5 ps at
the ECO'd top.

Own checks and hand-off
-----------------------

Run flat-13 passed every own check on the lane and the ECO'd top: flat setup +3.3 ps at SS and hold +6.1 ps at FF,
hclk skew 28.6 ps at SS and 23.7 ps at FF, RAM clock pins 108.5 to 110.3 ps early at SS and 55.4 to 57.1 ps at FF,
lane insertion 592.6 to 605.4 ps (mean 597.8 ps), hold buffers 3.83% of the lane's cell area and 2.41% of the top's,
SLVT 0.25% and 5.28%, the four-state reset check with every map fed before any clear (``STATUS`` 0000000c and
``MAP_STATUS`` 0000003f read known on the ECO's RTL and on both netlists), every scan chain shifted through the final
netlists with chain 8 at 2,750 flops, and the spare cells as inventoried (the top's 638 within 21.6 um of every
cell, 1.8% of its cell area; the lane's 229 within 12.5 um, 1.6%). Every bad case failed as due.

Run handoff-10 built the hand-off views of the lane and the ECO'd top with both levels' spare inventories, the list
of spares that ECO 2 took and the layers it changed, read every abstract and timing view back, and gave sign-off's
worst setup and hold slack of each mode and corner from every hand-off SDC in a plain timer, within 0.5 ps (for
example ``mdb_core.func.ss.sdc`` setup 6.7 ps against sign-off's 6.7 ps). Its bad cases failed as due.

Release 1.5
===========

Run release-7 is one ``make signoff SIGNOFF_FLAGS=--release`` at commit ``a41c7e4``, in a fresh clone with an empty
``build/``, on 8 threads. It built the lane, the base top (layout-14) and the top with ECO 2 (eco-10) to GDS with
their views, found the three final DEFs and GDS files byte for byte those recorded in ``signoff/``, ran the sign-off
command with its release bars on the three (runs lane-signoff-19, core-signoff-20, eco2-signoff-6), timed the lane
and the ECO'd top at 8,500 MT/s, ran the own checks (flat-14), wrote the diagnosis and built and checked the
hand-off views (handoff-11). It took 47 minutes, the first 13 beside a CI run on 4 threads (ci-19, passed), and
exited with status 0. Every figure equals that of the dev sign-off at ``89fa3b3`` on the same layouts.

::

    SIGNOFF PASS mdb_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mdb_core: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS mdb_core_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults

The lock check had nothing to compare in the fresh clone, which has no locked copy beside it. At 8,500 MT/s setup at
SS is +180.7 ps in the lane and +137.9 ps at the ECO'd top. The own checks passed: flat setup +25.6 ps at SS and hold
+6.1 ps at FF, hclk skew 21.0 ps at SS and 19.7 ps at FF, lane insertion 590.8 to 603.9 ps, hold buffers 2.30% of
the top's cell area, both levels' spares as inventoried with the ECO'd top's 36 unused scan spares still on the scan
enable tree and a chain. The hand-off checks passed with the layers changed by ECO 2 (M2 to M5, V1 to V4), and
the hand-off bad cases failed as due.

Not run here: the mutant draws with seeds 1 and 2, and release 1.3's rebuild at its commit.

Release 1.6
===========

Run release-8 is one ``make signoff SIGNOFF_FLAGS=--release`` at commit ``36a9bcb``, in a fresh clone with an empty
``build/``, on 8 threads. It rebuilt release 1.5's lane, base top and top with ECO 2, built the derivative
``mdb_core_c16`` (layout c16-layout-8) to GDS with its views, found all eight final DEF and GDS files byte for byte
those recorded in ``signoff/``, ran the sign-off command with its release bars on the four configurations, timed the
lane, the ECO'd top and the derivative at 8,500 MT/s, ran the own checks, wrote the diagnosis and built and checked
the hand-off views of both tops. It took 78 minutes, the first 31 beside a CI run on 4 threads (ci-20, passed in
22.6 minutes), and exited with status 2, from the spare check of the derivative alone.

::

    SIGNOFF PASS mdb_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mdb_core: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS mdb_core_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS mdb_core_c16: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    FAIL coverage: 35830 cells, median 8.4 um and farthest 25.8 um (load_slew8756) from a group centre, reach 25.0 um;
    1 beyond the reach, 0 unplaced: load_slew8756 at 25.8 um

At 8,500 MT/s setup at SS is +180.7 ps in the lane, +137.9 ps at the ECO'd top and +145.4 ps at the derivative. The
derivative's figures equal those of its dev run c16-signoff-3 on the same layout: setup +37.5 ps at SS, hold +4.7 ps
at FF, 167.9 mW in the workload at TT, IR drop 1.32%, 30 of 30 mutants. Flat timing passed at SS, TT and FF in both
modes for both tops (derivative: setup +37.4 ps at SS, hold +5.1 ps at FF, skew 28.0 ps at SS, 24 RAM clock pins
101.5 to 115.7 ps early at SS). The spare check failed on one cell of the derivative, a repair buffer beside lane
3's east edge, 0.8 um beyond the reach; every other item passed, and the cell's strip was already at 25.7 um when the
spare stage placed its groups. The hand-off checks passed for the derivative's abstract, its three Liberty views and
its twelve SDC files, and the bad cases failed as due.

Not run here: release 1.5's rebuild at ``a41c7e4`` itself (run rebuild-1 rebuilt it at ``35b5c55``, whose sources
are the same).

Release 1.7
===========

Release 1.7 corrects the interface, the plan and the integration notes and changes no source, script or setting of
the build. Run release-9 is one ``make signoff SIGNOFF_FLAGS=--release`` at commit ``59bdef5``, in a fresh clone with
an empty ``build/``, on 8 threads, with a CI run on 4 threads beside it for its first 20 minutes (ci-21, passed). It
took 78 minutes and gave what release-8 gave: all eight final DEF and GDS files as recorded, SIGNOFF PASS on the four
configurations with the same figures (setup at SS +72.9 ps in the lane, +31.3 ps at the base top, +30.0 ps with ECO
2 and +37.5 ps at the derivative; 8,500 MT/s +180.7, +137.9 and +145.4 ps), and exit status 2 from the same spare
check of the derivative (``load_slew8756`` at 25.8 um against 25.0 um).

Release 1.8
===========

Run release-10 is one ``make signoff SIGNOFF_FLAGS=--release`` at commit ``6fcfc7a``, in a fresh clone with an empty
``build/``, on 8 threads, with CI run ci-22 on 4 threads beside it (passed in 20.5 minutes). It built the mended lane,
the base top, the top with ECO 2 and the derivative, found all eight final DEF and GDS files as recorded from
layout-r18-1, and gave SIGNOFF PASS on the four configurations, with the record check against run r18-signoff-3's
figures. It took 74 minutes and exited with status 2.

::

    SIGNOFF PASS mdb_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mdb_core: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS mdb_core_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS mdb_core_c16: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    FAIL hold func fast: WNS -2.4 ps, TNS -34.3 ps, limit 0 ps

At 8,500 MT/s setup at SS is +126.0 ps in the lane, +129.1 ps at the ECO'd top and +140.4 ps at the derivative. The
own checks stopped at the base's flat hold at FF, so the spare, scan, four-state and the derivative's flat checks did
not run in release-10. They ran in r18-signoff-3 on the same layouts and gave the base's spare reach (25.8 um) and the
derivative's RAM clock offset (97.6 ps) as misses and passed the rest. The diagnosis and the hand-off checks ran; the
hand-off bad cases failed as due.

Release 1.9
===========

Run release-11 is one ``make -k signoff SIGNOFF_FLAGS=--release`` at commit ``efdb9ad``, in a fresh clone with an empty
``build/``, on 8 threads, with CI run ci-23 on 4 threads beside it (passed in 26 minutes). The release changes one
sentence of the interface, so the layouts are release 1.8's. ``-k`` lets every own check run past the first miss. The
run took 85 minutes on a new machine and exited with status 2.

::

    build/mdb_lane/final.def: OK        (and the seven other DEF and GDS files)
    SIGNOFF PASS mdb_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mdb_core: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS mdb_core_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS mdb_core_c16: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    FAIL hold func fast: WNS -2.4 ps, TNS -34.3 ps, limit 0 ps
    FAIL hold shift fast: WNS -2.4 ps, TNS -34.3 ps, limit 0 ps
    FAIL offset slow: 24 RAM clock pins 97.6 to 114.9 ps early, limit 100 to 120 ps
    FAIL coverage: 30750 cells, median 8.0 um and farthest 25.8 um (u_map4._1237_) from a group centre, reach 25.0 um

Every figure equals release-10's: at 8,500 MT/s +126.0 ps in the lane, +129.1 ps at the ECO'd top and +140.4 ps at the
derivative. The coverage line stands twice, for the base and for the ECO'd top, which share the base's placement. All
other own checks passed, the scan shift, four-state and derivative checks among them, and the hand-off bad cases
failed as due. Release 1.9 is not signed off, because its own checks fail.

Release 1.10
============

Run release-12 is one ``make -k signoff SIGNOFF_FLAGS=--release`` at commit ``b590d33``, in a fresh clone with an empty
``build/``, on 8 threads, with CI run ci-24 on 4 threads beside it (passed in 26.5 minutes). It built the mended lane,
the base top, the top with ECO 2 and the derivative, found all eight final DEF and GDS files as recorded from
layout-r110-2, gave SIGNOFF PASS on the four configurations, with the record check against the ``--record`` runs on
those layouts, and passed every own check. It took 81 minutes and exited with status 0.

::

    build/mdb_lane/final.def: OK        (and the seven other DEF and GDS files)
    SIGNOFF PASS mdb_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mdb_core: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS mdb_core_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS mdb_core_c16: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS hold func fast: WNS 6.0 ps, TNS 0.0 ps, limit 0 ps                          (ECO'd top, flat)
    PASS offset slow: 24 RAM clock pins 107.7 to 116.3 ps early, limit 100 to 120 ps  (derivative, flat)
    PASS coverage: 30445 cells, median 7.7 um and farthest 22.1 um (input251) from a group centre, reach 25.0 um

At 8,500 MT/s setup at SS is +150.0 ps in the lane, +121.1 ps at the ECO'd top and +134.7 ps at the derivative. The
scan shift, four-state and hand-off checks passed, and the hand-off bad cases failed as due. The lock check was not
applicable in the clone, which has no lock beside it; ``signoff lock`` in the working checkout passed.

