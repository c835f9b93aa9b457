Lane sign-off
=============

The lane went from placement through its clock trees, repair at SS and FF, routing on M2 to M5, fill, GDS, LEF and
one timing view per corner in about two minutes on 8 threads (``make mdb_lane-final mdb_lane-views``). Two whole
runs of the sign-off command followed.

First run
---------

Run lane-signoff-1, at commit ``c2eefa7``. The layout was clean: setup +103.4 ps at SS, hold +9.0 ps at FF, no
overflow, no router violation, DRC and LVS passing with only the markers that stock blocks also show. These checks
failed for the design:

- ``crossings``: ``hrst_n`` and ``rrst_n`` reached 1,821 flops past the reset synchronizers in func mode. Synthesis
  had built the scan bypass mux ``scan_mode ? rst_n_in : held`` with a consensus term, ``rst_n_in & held``, which
  case analysis on ``scan_mode`` does not cut.
- ``gatesim``: the bench held ``scan_out`` to 0 in functional mode, which the RTL ties low, while the stitched
  netlist shows the last flop of each chain there. ``power`` and ``ir`` need the same workload and could not run.
- ``structure``: seven ``cfg_wdata`` bits that no lane register holds were not listed.
- ``mutants``: 73% of all mutants caught, 60% in control logic.

Fixes: the bypass mux is built from kit gates whose inputs are constant in each mode (first an AND of the held reset
with an OR of the pin and the inverted mode, then a true NAND mux, commit ``40e112d``); the interface now says that
``scan_out`` has no defined value in func mode, and the bench no longer checks it; the unread bits are listed with
their reason.

Second run
----------

Run lane-signoff-2, at commit ``d914451`` with the first bypass fix. From its report::

    PASS  bench        ...
    OPEN  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught
    OPEN  gatesim      21 of 22 items passed
            fail final/test=registers: fails from seed1: BENCH FAIL registers: ... lane 1 CNT[16] read 0 under
            traffic: model 0 at the request, 0 at the response, last read 158
    figures: ... setup_slack_ns=0.11371 hold_slack_ns=0.008137 ... power_mw=2.5883 ...

Every layout, timing and logic check passed: crossings, structure, equivalence with the synthesized netlist and
with the RTL, slack in func and shift at SS, TT and FF, clocks (skew 14.8 ps, slew 27.2 ps), electrical, grid,
static IR drop 0.08% against the lane's 1.5% share, DRC and LVS. Coverage was 99.5% of lines and 99.4% of
branches.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-signoff-1
     - lane-signoff-2
   * - setup at SS, func
     - +103.4 ps
     - +113.7 ps
   * - hold at FF
     - +9.0 ps
     - +8.1 ps
   * - crossings
     - fail (raw reset past the synchronizers)
     - pass
   * - gatesim
     - fail (scan_out check)
     - one run from one random start
   * - mutants, all / control
     - 73% / 60%
     - 76.7% / 90%

Still open after this run: the mutant share over all modules, the gate-level run of ``registers`` from one random
start, where the bench's previous-read value for one counter was 158 while it had been set to 0, and the record of
the figures. The hold margin at FF (8 ps) is the thinnest figure of the lane.
