Final sign-off runs
===================

Clean rebuild
-------------

The final run set is one ``make signoff`` at commit ``797b0a1``, in a fresh clone with an empty ``build/``, on 8
threads. It synthesized and laid out both levels to GDS with the lane's views (11 minutes), ran the sign-off command
on the lane (run lane-signoff-8) and on the top (run core-signoff-6), and then the own checks (run flat-4). The
layouts came out the same as those of the recorded runs below, and both levels' figures matched the record. The
whole ``make signoff`` took 49 minutes.

Lane, run lane-signoff-8::

    PASS  electrical   13 of 13 items passed, 122 s
    PASS  equiv        5 of 5 items passed, 127 s
    PASS  slack        36 of 36 items passed, 128 s
    PASS  crossings    10 of 10 items passed, 138 s
    PASS  lvs          7 of 7 items passed, 175 s
    PASS  clocks       16 of 16 items passed, 340 s
    PASS  bench        15 of 15 items passed, 430 s
    PASS  coverage     3 of 3 items passed, 443 s
    PASS  drc          3 of 3 items passed, 594 s
    PASS  power        4 of 4 items passed, 600 s
    PASS  ir           2 of 2 items passed, 671 s
    PASS  gatesim      22 of 22 items passed, 721 s
    PASS  mutants      2 of 2 items passed, 825 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_host_wr_words_per_kcycle=1000 bench_host_rd_words_per_kcycle=1000 bench_map_points_per_kcycle=1000 bench_max_read_latency_hclk=12.5 bench_cycles=67123 synth_cells=8294 die_area_um2=2894.7 core_area_um2=2787.1 cell_area_um2=1842.2 wire_length_um=51039 power_mw=2.7912 period_ns=0.94118 setup_slack_ns=0.18073 hold_slack_ns=0.010825 timed_endpoints=12582 exceptions=18 excepted_endpoints=4114 max_delays_ns=8.9412
    SIGNOFF PASS mdb_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Top, run core-signoff-6::

    PASS  equiv        6 of 6 items passed, 152 s
    PASS  crossings    7 of 7 items passed, 192 s
    PASS  bench        20 of 20 items passed, 297 s
    PASS  electrical   13 of 13 items passed, 335 s
    PASS  slack        42 of 42 items passed, 339 s
    PASS  coverage     3 of 3 items passed, 349 s
    PASS  lvs          7 of 7 items passed, 488 s
    PASS  gatesim      24 of 24 items passed, 493 s
    PASS  power        8 of 8 items passed, 599 s
    PASS  ir           2 of 2 items passed, 706 s
    PASS  drc          3 of 3 items passed, 852 s
    PASS  mutants      2 of 2 items passed, 916 s
    PASS  clocks       16 of 16 items passed, 1271 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_host_wr_words_per_kcycle=1000 bench_host_rd_words_per_kcycle=1000 bench_map_points_per_kcycle=1000 bench_max_read_latency_hclk=12.5 bench_cycles=67123 synth_cells=22342 die_area_um2=21967 core_area_um2=21644 cell_area_um2=4809 wire_length_um=2.4688e+05 power_mw=90.266 period_ns=0.94118 setup_slack_ns=0.077632 hold_slack_ns=0.014323 timed_endpoints=26617 exceptions=16 excepted_endpoints=5340 max_delays_ns=8.9412
    SIGNOFF PASS mdb_core: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Own checks, run flat-4: every own check passed, with flat setup +78.7 ps at SS, hold +12.1 ps at FF, skew 30.1 ps,
and hold buffers at 3.89% (lane) and 7.65% (top) of cell area (``own_checks.rst``). The sign-off command's lock
comparison does not apply in the clone (``not applicable: lock``); ``signoff lock`` passes in the working checkout.

Recorded runs
-------------

The record in ``runs/signoff.csv`` came from whole runs with ``--record`` on the layouts of commit ``28f3bbd``, in the
working checkout's build folder: run lane-signoff-7 (SIGNOFF PASS, lane setup +180.7 ps, hold +10.8 ps) and then run
core-signoff-5 (SIGNOFF PASS, top setup +77.6 ps, hold +14.3 ps, 90.27 mW). Before them, in order:

- lane-signoff-5, on the first layout of the changed RTL: FAIL on structure (an allowed unread bit that
  ``LANE_STATUS.wr_late`` now reads), electrical (a scan enable net thinned by repair, 0.371 ns of slew) and the
  gate-level run of ``fifo_pointers`` (a fault of the bench's request scheduler). ``write_schedule.rst`` gives the
  causes and fixes.
- lane-signoff-6: SIGNOFF PASS, but the worst hold at FF was +5.2 ps, below the lane's earlier 7.5 ps, so the lane's
  post-route repair went to a 12 ps margin.
- core-signoff-4: FAIL on mutants and on the gate-level run of ``write_latency``, both on the rank 1 reads that a
  bench edit made during the run had left on while lane 2 ran 6 rclk ahead of lane 3. The mutation check and the
  bench check had been built from two versions of the bench. Every other check passed.

The mutants that survive in the final runs are listed in the README with the reason that no port shows them.

Runs before the write schedule change
-------------------------------------

Both levels were rebuilt from synthesis to GDS at commit ``dee4aff`` (``make mdb_lane-final mdb_lane-views
mdb_core-final``, 8 minutes on 8 threads) and judged whole by the sign-off command with ``--record``, side by side.
The stitch fix removed 29 floating buffers from the top (none in the lane). The routed top gave setup +84.8 ps at
SS and hold +9.4 ps at FF in the flow's own timing (run core-route-2), with 3,441 hold buffers, 6.22% of its cell
area.

Lane
~~~~

Run lane-signoff-3. Every check of the design passed, mutants included (28 of 30 and 20 of 20 in control logic).
The verdict line was FAIL only because two rows of the open items list had nothing left under them, which the
command counts as a failure::

    FAIL  gatesim      22 of 23 items passed, 1721 s
            fail pending/*: nothing fails under the pending row mdb_lane:gatesim: remove the row
    PASS  mutants      2 of 2 items passed, 1936 s
    figures: ... synth_cells=8439 ... cell_area_um2=1762.3 ... power_mw=2.6472 period_ns=0.94118
    setup_slack_ns=0.13196 hold_slack_ns=0.007536 ...
    SIGNOFF FAIL mdb_lane (not signed off): 25 passed; failed: gatesim, record

The rows were removed, and run lane-signoff-4 judged the same layout again, since the top's check of levels needs a
lane run that says PASS on the GDS it uses::

    SIGNOFF PASS mdb_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its static IR drop was 0.11% on VDD, against the lane's 1.5% share.

Top
~~~

Run core-signoff-2. Timing at SS, TT and FF in func and shift, clocks, electrical, DRC, LVS, grid, IR drop, power,
equivalence, the RTL check, structure, gate-level simulation, coverage, mutants and the throughput goals passed::

    setup_slack_func_SS_ns=0.094096 hold_slack_func_FF_ns=0.008472 clock_latency_ns=0.589 clock_skew_ns=0.0213
    clock_slew_ps=26.7 ir_drop_pct=1.243 power_mw=78.41 lines_percent=99.8 branches_percent=99.8
    mutants_percent=96.7 control_mutants_percent=100
    SIGNOFF FAIL mdb_core (not signed off): 27 passed; failed: crossings, levels

- ``crossings``: the reset entry still named ``rrst0_n`` to ``rrst3_n``, which reach only the lanes' pins and were
  already taken by the entry for those pins, so the entry matched nothing for them. The reset entry now names
  ``hrst_n`` alone, and run core-crossings-1 judges crossings again.
- ``levels``: the lane's own run was still going when the top read it.

IR drop is fed over each level's supply pins on its top layer, since the specification names no bump or pad
positions. The top drops 1.243% and the lane's share was measured in its own run; both are under the 1.5% share of
each level.

Final run of the top
~~~~~~~~~~~~~~~~~~~~

Run core-signoff-3 judged the same top layout whole, after the lane's passing run and with the corrected reset
entry. Every check passed, levels and crossings included, except the comparison with the recorded figures::

    FAIL  record       19 of 20 items passed, 0 s
            fail power_mw: 88.999, recorded as 78.41 (within 1.57)
    SIGNOFF FAIL mdb_core (not signed off): 29 passed; failed: record

The power figure moved because core-signoff-2 ran while the lane's own run was still going, so the lanes' power
was not yet counted in it. The recorded figure is renewed by a power run with ``--record``; until that is committed
the item stands in ``signoff/pending``, and the top is not signed off.

A power run with ``--record`` (core-power-1) then measured the same 88.999 mW and renewed ``runs/signoff.csv``, and
the open item was removed. A whole run of the top that says SIGNOFF PASS with the renewed record has not been made
yet.

