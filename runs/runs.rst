Runs
====

Every run that decided something, in order. Setup slack is the worst at SS in func mode, hold the worst at FF, both
from the sign-off command where it ran and from the flow's own timing otherwise. Area is standard-cell area without
the RAMs. "Sign-off" rows are whole runs of the sign-off command; their verdict lines are quoted in the records.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - both
     - synthesis, depth 16
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,291.6 / 3,199.2
     - ``synthesis_cells.rst``
   * - synth-2
     - both
     - synthesis, depth 24, outline solved
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,406.1 / 3,148.4
     - ``synthesis_cells.rst``
   * - place-1
     - lane
     - detailed placement
     - +63.5 (ideal clocks)
     - 0
     - not repaired
     - n/a
     - n/a
     - 1,614 (after the scan swap)
     - this table
   * - place-1
     - top
     - detailed placement
     - +25.4 (ideal clocks)
     - 0
     - not repaired
     - n/a
     - n/a
     - 3,555 (after the scan swap)
     - this table
   * - lane-route-1
     - lane
     - routed, GDS, views
     - +103.4
     - 0
     - +9.0
     - 0
     - 0
     - 1,764.9
     - ``lane_signoff.rst``
   * - lane-signoff-1
     - lane
     - sign-off, FAIL
     - +103.4
     - 0
     - +9.0
     - 0
     - 0
     - 1,764.9
     - ``lane_signoff.rst``
   * - lane-signoff-2
     - lane
     - sign-off, open items only
     - +113.7
     - 0
     - +8.1
     - 0
     - 0
     - 1,767.9
     - ``lane_signoff.rst``
   * - flat-1
     - both
     - flat timing, old reset bypass
     - +100.9
     - 0
     - -199.8 (shift)
     - n/a
     - n/a
     - n/a
     - ``own_checks.rst``
   * - core-route-1
     - top
     - routed, GDS, skew schedule
     - +100.2
     - 0
     - +9.6
     - 0
     - 0
     - 4,689.1
     - ``core_layout.rst``
   * - core-signoff-1
     - top
     - sign-off, FAIL
     - +100.2
     - 0
     - +9.6
     - 0
     - 0
     - 4,689.1
     - ``core_layout.rst``
   * - flat-2
     - both
     - flat timing, NAND reset bypass
     - +100.9
     - 0
     - +7.7
     - n/a
     - n/a
     - n/a
     - ``own_checks.rst``
   * - lane-signoff-3
     - lane
     - sign-off, every check passed
     - +132.0
     - 0
     - +7.5
     - 0
     - 0
     - 1,762.3
     - ``signoff_final.rst``
   * - core-route-2
     - top
     - routed after the stitch fix
     - +84.8 (flow)
     - 0
     - +9.4 (flow)
     - 0
     - 0
     - 4,691.8
     - ``signoff_final.rst``
   * - core-signoff-2
     - top
     - sign-off, two checks open
     - +94.1
     - 0
     - +8.5
     - 0
     - 0
     - 4,691.8
     - ``signoff_final.rst``
   * - flat-3
     - both
     - flat timing on the final layouts
     - +95.6
     - 0
     - +7.7
     - n/a
     - n/a
     - n/a
     - ``own_checks.rst``
   * - lane-signoff-4
     - lane
     - sign-off, SIGNOFF PASS
     - +132.0
     - 0
     - +7.5
     - 0
     - 0
     - 1,762.3
     - ``signoff_final.rst``
   * - core-crossings-1
     - top
     - crossings alone, PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``signoff_final.rst``
   * - core-signoff-3
     - top
     - sign-off, all but record
     - +94.1
     - 0
     - +8.5
     - 0
     - 0
     - 4,691.8
     - ``signoff_final.rst``
   * - lbt-north-1
     - top
     - detailed route, ``lbt_`` stage 1 fenced at the north edge
     - +50.9
     - 0
     - +8.5 (before post-route repair)
     - 0
     - 0
     - not read
     - ``lbt_stages.rst``
   * - lane-w1
     - lane
     - routed, changed RTL
     - +156.7
     - 0
     - +6.6
     - 0
     - 0
     - 1,816.8
     - ``write_schedule.rst``
   * - lane-w2
     - lane
     - routed, hold margin 12 at the tree
     - +139.7
     - 0
     - +6.8
     - 0
     - 0
     - 1,841.8
     - ``write_schedule.rst``
   * - lane-w3
     - lane
     - routed, post-route hold repair below 8 ps
     - +156.7
     - 0
     - +10.1
     - 0
     - 0
     - 1,828.5
     - ``write_schedule.rst``
   * - core-w1
     - top
     - routed with lane-w3 views
     - +86.8
     - 0
     - +8.4
     - 0
     - 0
     - 4,692.1
     - ``write_schedule.rst``
   * - lane-signoff-5
     - lane
     - sign-off, FAIL (structure, electrical, gate-level fifo_pointers)
     - +160.3
     - 0
     - +10.0
     - 0
     - 0
     - 1,828.5
     - ``write_schedule.rst``
   * - lane-w4
     - lane
     - routed, scan enable tree kept
     - +173.4
     - 0
     - +8.4
     - 0
     - 0
     - 1,820.8
     - ``write_schedule.rst``
   * - core-w2
     - top
     - routed, scan enable tree kept
     - +40.1
     - 0
     - +1.2
     - 0
     - 0
     - 4,832.7
     - ``write_schedule.rst``
   * - core-w3
     - top
     - routed, top tree left to repair
     - +56.9
     - 0
     - +8.1
     - 0
     - 0
     - 4,828.4
     - ``write_schedule.rst``
   * - core-w4
     - top
     - routed, max skew 15
     - +56.9
     - 0
     - +8.1
     - 0
     - 0
     - 4,828.4
     - ``write_schedule.rst``
   * - core-w5
     - top
     - routed, 16 registers a leaf buffer
     - +69.1
     - 0
     - +7.6
     - 0
     - 0
     - 4,742.2
     - ``write_schedule.rst``
   * - core-w6
     - top
     - routed, post-route hold repair below 8 ps
     - +69.1
     - 0
     - +12.4
     - 0
     - 0
     - 4,771.7
     - ``write_schedule.rst``
   * - lane-signoff-6
     - lane
     - sign-off, PASS, recorded
     - +180.7
     - 0
     - +5.2
     - 0
     - 0
     - 1,820.8
     - ``signoff_final.rst``
   * - core-signoff-4
     - top
     - sign-off, FAIL (mutants, gate-level write_latency: bench edited during the run)
     - +69.7
     - 0
     - +11.9
     - 0
     - 0
     - 4,771.7
     - ``signoff_final.rst``
   * - lane-w5
     - lane
     - routed, post-route hold repair to 13 ps
     - +173.4
     - 0
     - +12.9
     - 0
     - 0
     - 1,858.9
     - ``write_schedule.rst``
   * - lane-w6
     - lane
     - routed, post-route hold repair to 12 ps
     - +173.4
     - 0
     - +12.1
     - 0
     - 0
     - 1,842.2
     - ``write_schedule.rst``
   * - core-w7
     - top
     - routed with lane-w6 views
     - +79.3
     - 0
     - +14.2
     - 0
     - 0
     - 4,809.0
     - ``write_schedule.rst``
   * - lane-signoff-7
     - lane
     - sign-off, PASS, recorded
     - +180.7
     - 0
     - +10.8
     - 0
     - 0
     - 1,842.2
     - ``signoff_final.rst``
   * - core-signoff-5
     - top
     - sign-off, PASS, recorded
     - +77.6
     - 0
     - +14.3
     - 0
     - 0
     - 4,809.0
     - ``signoff_final.rst``
   * - lane-signoff-8
     - lane
     - clean ``make signoff`` at ``797b0a1``: SIGNOFF PASS
     - +180.7
     - 0
     - +10.8
     - 0
     - 0
     - 1,842.2
     - ``signoff_final.rst``
   * - core-signoff-6
     - top
     - clean ``make signoff`` at ``797b0a1``: SIGNOFF PASS
     - +77.6
     - 0
     - +14.3
     - 0
     - 0
     - 4,809.0
     - ``signoff_final.rst``
   * - flat-4
     - both
     - own checks of the clean run: all pass
     - +78.7 (flat)
     - 0
     - +12.1 (flat)
     - n/a
     - n/a
     - n/a
     - ``own_checks.rst``
   * - handoff-1 to handoff-3
     - both
     - hand-off views of the ``797b0a1`` layouts, constraints timed against sign-off, equal in handoff-3
     - +180.7 / +77.6
     - 0
     - +10.8 / +14.3
     - n/a
     - n/a
     - n/a
     - ``handoff.rst``
   * - lane-signoff-9
     - lane
     - release ``make signoff`` at ``2d133a6``: SIGNOFF PASS with ``--release``
     - +180.7
     - 0
     - +10.8
     - 0
     - 0
     - 1,842.2
     - ``release.rst``
   * - core-signoff-7
     - top
     - release ``make signoff`` at ``2d133a6``: SIGNOFF PASS with ``--release``
     - +77.6
     - 0
     - +14.3
     - 0
     - 0
     - 4,809.0
     - ``release.rst``
   * - flat-5
     - both
     - own checks of the release run: all pass
     - +78.7 (flat)
     - 0
     - +12.1 (flat)
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - handoff-4
     - both
     - hand-off views of the release run: every SDC figure equal to sign-off's
     - +180.7 / +77.6
     - 0
     - +10.8 / +14.3
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - eco-1
     - top
     - ECO 1 stage: stopped at the scan chain, then at fixing the released cells
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``eco1.rst``
   * - eco-2
     - top
     - ECO 1 routed clean; equivalence failed on ``bus_rdata[21:16]`` (sign-off ``--only``)
     - +36.8 (flow)
     - 0
     - +14.2 (flow)
     - 0
     - 0
     - 4,839.9
     - ``eco1.rst``
   * - eco-3
     - top
     - far-access term mended; sign-off passed every check but the record, read cells far from their registers
     - +46.5
     - 0
     - +14.3
     - 0
     - 0
     - 4,839.5
     - ``eco1.rst``
   * - eco-4
     - top
     - read and status cells at their registers, repair held to sizing and buffering
     - -22.4 (flow)
     - -22.4
     - +14.2 (flow)
     - 0
     - 0
     - n/a
     - ``eco1.rst``
   * - eco-5
     - top
     - rise terms taken apart (``AO222``, ``AO221``)
     - +23.7 (flow)
     - 0
     - +14.2 (flow)
     - 0
     - 0
     - n/a
     - ``eco1.rst``
   * - eco-6
     - top
     - written half from ``acc_half`` instead of the write mask: final ECO layout
     - +74.5 (flow)
     - 0
     - +14.2 (flow)
     - 0
     - 0
     - 4,838.3
     - ``eco1.rst``
   * - eco1-signoff-1
     - ECO'd top
     - whole sign-off of eco-6: SIGNOFF PASS, figures recorded
     - +76.9
     - 0
     - +14.3
     - 0
     - 0
     - 4,838.3
     - ``eco1.rst``
   * - flat-6
     - both
     - own checks on the lane and the ECO'd top of eco-6: all pass
     - +74.5 (flat)
     - 0
     - +12.1 (flat)
     - n/a
     - n/a
     - n/a
     - ``eco1.rst``
   * - lane-signoff-10, core-signoff-8, eco1-signoff-2
     - both, ECO'd top
     - release run release-2 at ``03e5e06``: three SIGNOFF PASS with ``--release``, then cut off by a shutdown of the
       machine during the own checks; own checks and hand-off not recorded
     - +180.7 / +77.6 / +76.9
     - 0
     - +10.8 / +14.3 / +14.3
     - 0
     - 0
     - 1,842.2 / 4,809.0 / 4,838.3
     - ``release.rst``
   * - lane-signoff-11
     - lane
     - release run release-3 at ``720af75``: SIGNOFF PASS with ``--release``
     - +180.7
     - 0
     - +10.8
     - 0
     - 0
     - 1,842.2
     - ``release.rst``
   * - core-signoff-9
     - top of release 1.0
     - release run release-3 at ``720af75``: SIGNOFF PASS with ``--release``, both DEFs of release 1.0 byte for byte
     - +77.6
     - 0
     - +14.3
     - 0
     - 0
     - 4,809.0
     - ``release.rst``
   * - eco1-signoff-3
     - ECO'd top
     - release run release-3 at ``720af75``: SIGNOFF PASS with ``--release``
     - +76.9
     - 0
     - +14.3
     - 0
     - 0
     - 4,838.3
     - ``release.rst``
   * - flat-7
     - both
     - own checks of release-3 on the lane and the ECO'd top: all pass
     - +74.5 (flat)
     - 0
     - +12.1 (flat)
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - handoff-6
     - both
     - hand-off views of release 1.1 in release-3: every SDC figure equal to sign-off's
     - +180.7 / +76.9
     - 0
     - +10.8 / +14.3
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - layout-0
     - top, RTL of release 1.1
     - to GDS with the flow of release 1.1
     - +51.4 (flow)
     - 0
     - +11.2 (flow)
     - 0
     - 0
     - 4,812.5
     - ``hold_recovery.rst``
   * - layout-1
     - top
     - to GDS: delay cells for hold, margins 4, 0 and 5 ps
     - +47.6 (flow)
     - 0
     - +6.1 (flow)
     - 0
     - 0
     - 4,628.3
     - ``hold_recovery.rst``
   * - layout-2
     - top
     - to GDS: and only missed hold endpoints repaired
     - +46.8 (flow)
     - 0
     - +5.5 (flow)
     - 0
     - 0
     - 4,577.5
     - ``hold_recovery.rst``
   * - layout-3
     - top
     - to GDS: and 6 ps after routing; lanes 14.7 ps early
     - +46.8 (flow)
     - 0
     - +6.1 (flow)
     - 0
     - 0
     - 4,577.6
     - ``hold_recovery.rst``
   * - layout-4
     - top
     - to GDS: and padding ahead of an early branch
     - +112.4 (flow)
     - 0
     - +5.8 (flow)
     - 0
     - 0
     - 4,570.5
     - ``hold_recovery.rst``
   * - core-signoff-10
     - top, layout-4
     - every check passed but levels, which read a lane run made on the RTL before the merge; record written
     - +114.8
     - 0
     - +5.9
     - 0
     - 0
     - 4,570.5
     - ``hold_recovery.rst``
   * - lane-signoff-12
     - lane
     - release run release-4 at ``10fcfcc``: SIGNOFF PASS with ``--release``, final DEF of release 1.1 byte for byte
     - +180.7
     - 0
     - +10.8
     - 0
     - 0
     - 1,842.2
     - ``release.rst``
   * - core-signoff-11
     - top of release 1.2
     - release run release-4 at ``10fcfcc``: SIGNOFF PASS with ``--release``
     - +114.8
     - 0
     - +5.9
     - 0
     - 0
     - 4,570.5
     - ``release.rst``
   * - flat-8
     - both
     - own checks of release-4 on the lane and the top of release 1.2: all pass
     - +113.6 (flat)
     - 0
     - +4.7 (flat)
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - handoff-7
     - both
     - hand-off views of release 1.2 in release-4: every SDC figure equal to sign-off's
     - +180.7 / +114.8
     - 0
     - +10.8 / +5.9
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - rebuild-1.1
     - both, release 1.1
     - ``make handoff`` at ``v1.1``: ECO'd top's DEF that of release 1.1; lane views and the top's LEF equal to release 1.2's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - diag-1
     - both, release 1.2 at 9,600 MT/s
     - sign-off slack, clocks, sdc, constrained and electrical on release-4's layouts with the grade's constraints: slack passes, sdc fails on an hclk period of 833.333 ps
     - +72.9 / +6.9
     - 0
     - +10.8 / +5.9
     - n/a
     - n/a
     - 1,842.2 / 4,570.5
     - ``speed_grade.rst``
   * - diag-2
     - top, release 1.2 at 8,500 MT/s
     - sign-off slack with ``-D grade=8500``: release 1.2's figures again
     - +114.8
     - 0
     - +5.9
     - n/a
     - n/a
     - 4,570.5
     - ``speed_grade.rst``
   * - flat-9
     - both, release 1.2 at 9,600 MT/s
     - flat timing of release-4's layouts with the grade's constraints: all pass
     - +5.7 (flat)
     - 0
     - +4.7 (flat)
     - n/a
     - n/a
     - n/a
     - ``speed_grade.rst``
   * - grt-probe
     - top, release 1.2
     - global route of release 1.2's clock tree database at 9,600 MT/s in three variants (repair as is, none, crosstalk cures off), routed and extracted
     - +1.5 / -7.8 / -14.1
     - 0 / -27.7 / -87.3
     - +2.9 / +2.5 / +1.9
     - no stop; peak cell use 144% / 121% / 120%
     - 0 / 3 / 0
     - 4,580.3 / 4,391.2 / 4,300.7 (at the global route)
     - ``speed_grade.rst``
   * - lane-layout-1, lane-signoff-13
     - lane
     - laid out again at 9,600 MT/s; sign-off fails the power goal (3.193 mW) and the record
     - +129.8
     - 0
     - +10.5
     - n/a
     - 0
     - 1,857.7
     - ``speed_grade.rst``
   * - layout-5
     - top
     - release 1.2's flow at 9,600 MT/s on lane-layout-1; flow figures only
     - +32.9 (flow)
     - 0
     - +6.1 (flow)
     - none
     - 0
     - 4,578.0
     - ``speed_grade.rst``
   * - lane-layout-2, lane-signoff-14
     - lane
     - with the boundary reserve and the router's crosstalk cures off; fails the power goal (3.213 mW) and the record
     - +146.9
     - 0
     - +11.0
     - n/a
     - 0
     - 1,855.7
     - ``speed_grade.rst``
   * - layout-6, core-signoff-12
     - top
     - crosstalk cures off at the global route, on lane-layout-2; sign-off of placement, sdc, slack, electrical and power passes
     - +44.3
     - 0
     - +5.1
     - none
     - 0
     - 4,438.6
     - ``speed_grade.rst``
   * - lane-layout-3, lane-power-2
     - lane
     - as lane-layout-2 without BUFx12 clock leaves; power only, 3.203 mW
     - +142.0 (flow)
     - 0
     - +12.0 (flow)
     - n/a
     - 0
     - 1,845.2
     - ``speed_grade.rst``
   * - lane-power-1
     - lane, release 1.2
     - power of release 1.2's lane at 9,600 MT/s: 3.147 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,842.2
     - ``speed_grade.rst``
   * - layout-7, lane-signoff-15, core-signoff-13
     - both
     - ``make signoff`` in the working build on the layouts of ``6fbf421``: every check passes but ``record`` (both levels, before the record was renewed) and the top's ``levels``; DEF checks fail on the top's then unrecorded checksum
     - +72.9 / +38.4
     - 0
     - +10.8 / +5.2
     - none
     - 0
     - 1,842.2 / 4,319.7
     - ``speed_grade.rst``
   * - flat-10
     - both
     - own checks of that run: all pass
     - +35.2 (flat)
     - 0
     - +4.3 (flat)
     - n/a
     - n/a
     - n/a
     - ``own_checks.rst``
   * - handoff-8
     - both
     - hand-off views of that run at 9,600 MT/s: every SDC figure equal to sign-off's, bad cases fail
     - +72.9 / +38.4
     - 0
     - +10.8 / +5.2
     - n/a
     - n/a
     - n/a
     - ``speed_grade.rst``
   * - signoff-8500-1
     - both
     - that run's slack check at 8,500 MT/s (``-D grade=8500``)
     - +180.7 / +146.2
     - 0
     - +10.8 / +5.2
     - n/a
     - n/a
     - n/a
     - ``speed_grade.rst``
   * - record-13
     - both
     - ``--record`` runs on layout-7 (lane: bench, slack, power, constrained, exceptions; top: whole run) renew ``runs/signoff.csv``
     - +72.9 / +38.4
     - 0
     - +10.8 / +5.2
     - n/a
     - n/a
     - 1,842.2 / 4,319.7
     - ``speed_grade.rst``
   * - goals-bad-1
     - both
     - period goals on release 1.2's layouts with ``-D grade=8500``, cell area and the top's power against lowered bounds in scratch configurations: each fails as due
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``speed_grade.rst``
   * - rebuild-1.2
     - both, release 1.2
     - flow of ``10fcfcc`` from a fresh clone on 8 threads: both final DEFs those of ``signoff/release-1.2.sha256``; ``signoff lock`` passes there
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - release-5
     - both
     - ``make signoff SIGNOFF_FLAGS=--release`` at ``fcdc7ea`` in a fresh clone, 69 min: both DEFs as recorded, SIGNOFF PASS on both levels (lane-signoff-16, core-signoff-14), 8,500 MT/s slack (signoff-8500-2), own checks (flat-11) and hand-off (handoff-9) pass
     - +72.9 / +38.4
     - 0
     - +10.8 / +5.2
     - none
     - 0
     - 1,842.2 / 4,319.7
     - ``release.rst``
   * - ci-17
     - both
     - ``.ci/run`` at ``fcdc7ea``, empty ``HOME``, 4 threads: passed in 1,182 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - coupling-1
     - top
     - coupling share of reset, scan enable, clock and lane input nets from sign-off's SS parasitics of releases 1.2 and 1.3: no class clearly higher without the cures
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``coupling.rst``
   * - layout-8
     - both
     - base with spares: spare flops' clock pins left open; ECO eco-1 and eco-2 on it met hold at FF by 0.0 ps, so the clearing term takes a delay cell
     - +5.4 (flow)
     - 0
     - +6.1 (flow)
     - 1 edge
     - 0
     - 1,871.2 / 4,423.4
     - ``eco2.rst``
   * - layout-9
     - top
     - spare flops hung on hclk ahead of the tree: detailed route left 3 violations at a RAM pin, also after two more calls
     - n/a
     - n/a
     - n/a
     - n/a
     - 3
     - n/a
     - ``eco2.rst``
   * - layout-10
     - top
     - spare flops tied: routed clean; core-signoff-15 fails electrical, 22 scan enable pins over 320 ps (341 ps)
     - +7.5
     - 0
     - +5.2
     - none
     - 0
     - 4,431.3
     - ``eco2.rst``
   * - layout-11
     - top
     - slew margin 15% at the global route: core-signoff-16 fails electrical, 5 pins (349 ps); eco-3 to eco-6 on it
     - +13.2 (flow)
     - 0
     - +6.1 (flow)
     - none
     - 0
     - 4,431.1
     - ``eco2.rst``
   * - layout-12
     - top
     - post-route slew repair at 40%: core-signoff-17 fails electrical alone, 23 pins (375 ps); the release layout
     - +7.3
     - 0
     - +5.3
     - none
     - 0
     - 4,430.3
     - ``eco2.rst``
   * - eco-7
     - top
     - ECO 2 on layout-12: 48 spares, 109 nets, no cell added, removed or moved; eco2-signoff-3 fails electrical alone; frozen, equiv and rtl pass
     - +6.7
     - 0
     - +5.6
     - none
     - 0
     - 4,430.3
     - ``eco2.rst``
   * - layout-13
     - top
     - scan enable buffers with over 16 loads sized up after the post-route repair: that repair's route left 3 violations
     - n/a
     - n/a
     - n/a
     - n/a
     - 3
     - n/a
     - ``eco2.rst``
   * - release-6
     - all three
     - ``make signoff SIGNOFF_FLAGS=--release`` at ``e3179b8`` in a fresh clone, 82 min: three DEFs as recorded, SIGNOFF PASS for the lane (lane-signoff-18), FAIL on electrical alone for the base top (core-signoff-18) and the ECO'd top (eco2-signoff-4), 8,500 MT/s slack (signoff-8500-3), own checks (flat-13) and hand-off (handoff-10) pass
     - +72.9 / +7.3 / +6.7
     - 0
     - +10.9 / +5.3 / +5.6
     - none
     - 0
     - 1,871.2 / 4,430.3
     - ``release.rst``
   * - ci-18
     - both
     - ``.ci/run`` at ``e3179b8``, empty ``HOME``, 4 threads: passed, 1,247 s over its steps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - setup-r14-ss
     - top
     - timing alone of release 1.3's and release 1.4's routed tops at SS in func mode, as sign-off times them, every endpoint grouped by unit
     - +38.4 / +7.3
     - 0 / 0
     - n/a
     - n/a
     - n/a
     - n/a
     - ``setup_r14.rst``
   * - setup-r14-ff
     - top
     - timing alone of both tops at FF in func mode, hold of ten lbt input paths
     - n/a
     - n/a
     - +5.19 / +5.33
     - n/a
     - n/a
     - n/a
     - ``setup_r14.rst``
   * - slew-1
     - top
     - sign-off's SS parasitics of release 1.4 read in both timers by ``scripts/net_slews.tcl``, case analysis held and lifted
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``scan_enable.rst``
   * - layout-14
     - top
     - new base: case analysis lifted during repair, bounded scan enable tree, spare flops on hclk, reset and scan
     - +31.3
     - 0
     - +4.1
     - 0
     - 0
     - 4,413.6
     - ``scan_enable.rst``
   * - slew-2
     - top
     - as slew-1 on layout-14
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``scan_enable.rst``
   * - eco-8
     - top
     - ECO 2 on layout-14, condition at the cone's gate pin, changed nets on M2 to M4: 91 um of M5 and 2.8 um of M6 removed
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 4,413.6
     - ``eco2.rst``
   * - eco-9
     - top
     - ECO 2 with the condition at the term's input routed lowest: M6 unchanged
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 4,413.6
     - ``eco2.rst``
   * - eco-10
     - top
     - ECO 2 with the hold terms on the lowest nearest copies: 86 nets, M2 to M5 and V1 to V4 changed
     - +30.0
     - 0
     - +4.1
     - 0
     - 0
     - 4,413.6
     - ``eco2.rst``
   * - core-signoff-19
     - top
     - dev sign-off of layout-14 at ``89fa3b3``: electrical passes, pending row and record stale
     - +31.3
     - 0
     - +4.1
     - n/a
     - 0
     - 4,413.6
     - ``eco2.rst``
   * - eco2-signoff-5
     - top
     - dev sign-off of eco-10 at ``89fa3b3``, frozen table with ``clock_tree`` kept and V5 to M7 listed: frozen passes
     - +30.0
     - 0
     - +4.1
     - n/a
     - 0
     - 4,413.6
     - ``eco2.rst``
   * - release-7
     - both
     - ``make signoff SIGNOFF_FLAGS=--release`` at ``a41c7e4``, fresh clone, 8 threads: SIGNOFF PASS for the lane, the base top and the ECO'd top, 47 min
     - +30.0
     - 0
     - +4.1
     - 0
     - 0
     - 4,413.6
     - ``release.rst``
   * - ci-19
     - both
     - ``.ci/run`` at ``a41c7e4``, empty ``HOME``, 4 threads: passed, 13 min
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - rebuild-1
     - both
     - ``make signoff`` at ``35b5c55`` on a newly installed machine, empty ``build/``, 8 threads, 60 min: all six final DEF and GDS files as recorded for release 1.5; sign-off FAIL on the lock check alone at every level (the derivative's limits were added to the specification after that commit) and on the levels check that follows it; own checks and hand-off pass
     - +30.0
     - 0
     - +4.1
     - 0
     - 0
     - 4,413.6
     - README (Targets and results)
   * - mutants-1
     - top
     - ``--only mutants --seed 1`` on the base at ``406eb1c``: 26 of 30, 19 of 20 in control logic (25 of 30 at ``3759bc4``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants.rst``
   * - mutants-2
     - top
     - ``--only mutants --seed 2`` on the base at ``406eb1c``: 27 of 30, 20 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants.rst``
   * - mutants-3
     - top
     - ``--only mutants --seed 1`` on the ECO 2 RTL at ``406eb1c``: 26 of 30, 19 of 20 (25 of 30 at ``3759bc4``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants.rst``
   * - mutants-4
     - top
     - ``--only mutants --seed 2`` on the ECO 2 RTL at ``406eb1c``: 28 of 30, 20 of 20, survivors 23 and 24 of release 1.4's draw caught
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``mutants.rst``
   * - c16-synth-1
     - derivative
     - synthesis, outline solved: 241.056 x 109.890 um
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,744.8 (4,197.9 after the scan swap)
     - ``c16_layout.rst``
   * - c16-layout-1
     - derivative
     - detailed route: 441 violations at the east pair's R0 pins and between the pairs
     - +5.0 (global route)
     - 0
     - +0.7 (global route)
     - 0
     - 441
     - n/a
     - ``c16_layout.rst``
   * - c16-layout-2
     - derivative
     - detailed route: 1,046 violations at the east pair's MY pins
     - +21.5 (global route)
     - 0
     - +1.0 (global route)
     - 0
     - 1,046
     - n/a
     - ``c16_layout.rst``
   * - c16-layout-3
     - derivative
     - final, east pair on the west pair's grids: RAM pins 102.7 to 127.2 ps early
     - +30.8
     - 0
     - +6.1
     - 0
     - 0
     - 5,152.5
     - ``c16_layout.rst``
   * - c16-layout-4
     - derivative
     - final, early RAM leaves padded: RAM pins 102.6 to 122.0 ps early
     - +31.9
     - 0
     - +6.2
     - 0
     - 0
     - 5,177.8
     - ``c16_layout.rst``
   * - c16-layout-5
     - derivative
     - final, RAM column buffers: RAM pins 96.7 to 110.8 ps early
     - +36.2
     - 0
     - +6.1
     - 0
     - 0
     - 5,161.8
     - ``c16_layout.rst``
   * - c16-layout-6
     - derivative
     - final, schedule tolerance 2 ps: RAM pins 83.2 to 106.0 ps early, dropped
     - +28.8
     - 0
     - +6.1
     - 0
     - 0
     - 5,135.6
     - ``c16_layout.rst``
   * - c16-layout-7
     - derivative
     - final, RAM offset aimed at 114 ps: RAM pins 106.4 to 121.3 ps early
     - +40.3
     - 0
     - +2.8
     - 0
     - 0
     - 5,158.9
     - ``c16_layout.rst``
   * - c16-layout-8
     - derivative
     - final, aimed at 112 ps: RAM pins 102.5 to 116.7 ps early
     - +25.6
     - 0
     - +6.1
     - 0
     - 0
     - 5,161.6
     - ``c16_layout.rst``
   * - c16-signoff-1
     - derivative
     - sign-off of c16-layout-8 without drc: layout, timing and equivalence pass, bench checks fail on a stale bench copy
     - +37.5
     - 0
     - +4.7
     - n/a
     - 0
     - 5,161.6
     - ``c16_layout.rst``
   * - c16-signoff-2
     - derivative
     - sign-off of c16-layout-8, bench, gate-level simulation, power and IR drop: pass (IR 1.324%, 167.9 mW)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,161.6
     - ``c16_layout.rst``
   * - c16-8500-1
     - derivative
     - slack of c16-layout-8 at 8,500 MT/s: pass
     - +145.4
     - 0
     - +4.7
     - n/a
     - n/a
     - 5,161.6
     - ``c16_layout.rst``
   * - c16-signoff-3
     - derivative
     - whole sign-off with ``--record`` of c16-layout-8 (``36a9bcb``'s layout, rebuilt byte for byte): SIGNOFF PASS, 29 passed
     - +37.5
     - 0
     - +4.7
     - 0
     - 0
     - 5,161.6
     - ``release.rst``
   * - ci-20
     - all
     - ``.ci/run`` at ``36a9bcb``, empty ``HOME``, 4 threads, beside release-8: passed, 22.6 min
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - release-8
     - all
     - ``make signoff SIGNOFF_FLAGS=--release`` at ``36a9bcb``, fresh clone, 8 threads, 78 min: eight final files as recorded, SIGNOFF PASS for the lane, the base top, the ECO'd top and the derivative; exit 2 from the derivative's spare reach (25.8 um against 25.0 um)
     - +30.0 / +37.5
     - 0
     - +4.1 / +4.7
     - 0
     - 0
     - 4,413.6 / 5,161.6
     - ``release.rst``
   * - ci-21
     - all
     - ``.ci/run`` at ``59bdef5``, empty ``HOME``, 4 threads, beside release-9: passed, 20 min
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - release-9
     - all
     - ``make signoff SIGNOFF_FLAGS=--release`` at ``59bdef5``, fresh clone, 8 threads, 78 min: as release-8, eight final files as recorded, SIGNOFF PASS on the four configurations, exit 2 from the derivative's spare reach
     - +30.0 / +37.5
     - 0
     - +4.1 / +4.7
     - 0
     - 0
     - 4,413.6 / 5,161.6
     - ``release.rst``
   * - r18-signoff-1
     - all
     - ``make signoff`` at ``f76508e`` (mended lane RTL, released settings): lane SIGNOFF FAIL on its power goal (3.198 mW against 3.152 mW); the base top did not route on the new lane views (3 violations at one register file pin) and its stale database failed LVS; ECO 2 changed M6 and M7; the derivative's RAM clock pins 105.3 to 120.1 ps
     - +48.5 (lane)
     - 0
     - +9.3 (lane)
     - 0
     - 3 (base top)
     - 1,876.1 (lane)
     - ``code_reset.rst``
   * - r18-lane-trial-1
     - lane
     - clock tree skew limit 41 ps, sign-off power and slack only: taken
     - +18.2
     - 0
     - +8.6
     - 0
     - 0
     - 1,859.5
     - ``code_reset.rst``
   * - r18-lane-trial-3
     - lane
     - clock sink clusters of 24, sign-off power and slack only: 3.216 mW, dropped
     - +43.9
     - 0
     - +7.9
     - 0
     - 0
     - n/a
     - ``code_reset.rst``
   * - r18-route-1 to -3
     - top
     - detailed route of the base top again with the nets at the violation rerouted from their guides (1, 26 and 193 nets): the same 3 violations
     - n/a
     - n/a
     - n/a
     - 0
     - 3
     - n/a
     - ``code_reset.rst``
   * - layout-r18-1 (r18-signoff-3)
     - all
     - base rows 1.08 um from the register files, ECO 2 in M2 to M5; ``make signoff`` with ``--record``: SIGNOFF PASS for the lane, the base top, the ECO'd top and the derivative; own checks miss flat hold (-2.4 ps), the base's spare reach (25.8 um) and the derivative's RAM offset (97.6 ps)
     - +18.2 / +21.4 / +21.3 / +32.6
     - 0
     - +8.6 / +5.3 / +5.3 / +5.7
     - 0
     - 0
     - 1,859.5 / 4,463.4 / 5,187.6
     - ``code_reset.rst``
   * - layout-r18-2
     - top
     - post-route hold margin 10 ps instead of 6: the base's route moved and ECO 2 changed M6 and M7 (frozen check failed), dropped
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - ``code_reset.rst``
   * - ci-22
     - all
     - ``.ci/run`` at ``6fcfc7a``, empty ``HOME``, 4 threads, beside release-10: passed, 20.5 min
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - release-10
     - all
     - ``make signoff SIGNOFF_FLAGS=--release`` at ``6fcfc7a``, fresh clone, 8 threads, 74 min: eight final files as recorded, SIGNOFF PASS on the four configurations, exit 2 from the base's flat hold at FF (-2.4 ps)
     - +18.2 / +21.4 / +21.3 / +32.6
     - 0
     - +8.6 / +5.3 / +5.3 / +5.7
     - 0
     - 0
     - 1,859.5 / 4,463.4 / 5,187.6
     - ``release.rst``
   * - ci-23
     - all
     - ``.ci/run`` at ``efdb9ad``, empty ``HOME``, 4 threads, beside release-11: passed, 26 min
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - release-11
     - all
     - ``make -k signoff SIGNOFF_FLAGS=--release`` at ``efdb9ad``, fresh clone, 8 threads, 85 min: eight final files as recorded, SIGNOFF PASS on the four configurations, every own check run, exit 2 from the three own checks of ``tb/pending``
     - +18.2 / +21.4 / +21.3 / +32.6
     - 0
     - +8.6 / +5.3 / +5.3 / +5.7
     - 0
     - 0
     - 1,859.5 / 4,463.4 / 5,187.6
     - ``release.rst``
   * - lane-r110-1
     - lane
     - the mended lane to GDS with release 1.8's settings (flow timing)
     - +145.6
     - 0
     - +11.8
     - 0
     - 0
     - 1,861.2
     - ``slot_reset.rst``
   * - layout-r110-1
     - top
     - base and ECO 2 on the new lane with the input hold margin and the spare margin; ECO 2 changed V5 to M7 (frozen failed); derivative with padded RAM leaves: pins 101.1 to 117.2 ps early; then with sized leaves at an aim of 112 ps: 109.5 to 119.5 ps, lbt_in setup -1.2 ps
     - +20.4 / n/a / -1.2
     - 0
     - +6.2 / n/a / +5.7
     - 0
     - 0
     - n/a
     - ``slot_reset.rst``
   * - eco2-probe-1 to -5
     - top
     - scratch runs of ECO 2 on that base: the last iteration, the loopback layers held, a global route without capacity limits and a route without timing left four unchanged nets moving on M6 and M7; nets with wire on M6 and above held as special nets left none
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - ``slot_reset.rst``
   * - layout-r110-2
     - top
     - map flag nets on M2 to M5 in the base, ECO 2 with the upper nets held (frozen passed), derivative with sized RAM leaves, aim 110 ps and no input margin: the layouts of the release
     - +12.6 / +12.6 / +31.7
     - 0
     - +6.0 / +6.0 / +5.5
     - 0
     - 0
     - n/a
     - ``slot_reset.rst``
   * - r110-own-1
     - all
     - ``make -k check-own`` on lane-r110-1 and layout-r110-2: every own check passed (flat hold +6.0 and +6.2 ps, spare reach 22.1 um, derivative RAM pins 107.7 to 116.3 ps)
     - +12.8 flat
     - 0
     - +6.0 flat
     - n/a
     - n/a
     - n/a
     - ``slot_reset.rst``
   * - ci-24
     - all
     - ``.ci/run`` at ``b590d33``, empty ``HOME``, 4 threads, beside release-12: passed, 26.5 min
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release.rst``
   * - release-12
     - all
     - ``make -k signoff SIGNOFF_FLAGS=--release`` at ``b590d33``, fresh clone, 8 threads, 81 min: eight final files as recorded, SIGNOFF PASS on the four configurations, every own check passed, exit 0
     - +42.2 / +13.6 / +13.2 / +26.9
     - 0
     - +11.2 / +5.8 / +5.8 / +5.5
     - 0
     - 0
     - 1,861.2 / 4,415.4 / 5,164.1
     - ``release.rst``
