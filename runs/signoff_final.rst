Final sign-off runs
===================

Both levels were rebuilt from synthesis to GDS at commit ``dee4aff`` (``make mdb_lane-final mdb_lane-views
mdb_core-final``, 8 minutes on 8 threads) and judged whole by the sign-off command with ``--record``, side by side.
The stitch fix removed 29 floating buffers from the top (none in the lane). The routed top gave setup +84.8 ps at
SS and hold +9.4 ps at FF in the flow's own timing (run core-route-2), with 3,441 hold buffers, 6.22% of its cell
area.

Lane
----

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
---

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
--------------------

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

