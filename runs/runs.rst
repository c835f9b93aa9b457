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
