Loopback stages at the north and south edges
============================================

The floorplan puts the first ``lbt_`` stage (``u_lbt_pipe.lbt_stage``) in the north strip under the ``lbt_in`` pins
and the second (``u_lbt_pipe.lbt_out``) in the 3 um south margin, so that the bus is registered before it crosses
the lanes. The placer did not do that. In the layout of the current commit the first stage lay in the channels
between y = 7.6 and 63.2 um and the second between y = 1.6 and 40.0 um, so the crossing of all 144 bits sat in the
``lbt_in`` path under its 470 ps budget, unregistered over the lanes. The floorplan check now finds this::

    FAIL lbt_stages: 144 of 144 lbt_stage registers outside the north strip
    FAIL lbt_stages: 138 of 144 lbt_out registers outside the south margin

Fix
---

Global placement now fences every ``lbt_`` register beside its own port before it places the top. The registers are
found by name and bit, each one's port gives the channel that its pin window is centred on, and one fence per stage
and channel is made: 12 um wide, 4.32 um deep below the north core edge for the first stage, and the height of the
south margin for the second. The long nets of the crossing now run between the two stages. The routing stage finds
them by walking forward from each first-stage register to the next register, and holds every net longer than 20 um
to M6 and M7 as before. The stage stops if fewer than 144 nets are found. The floorplan check has a rule for the two
bands, with a bad case (``tests/cases/lbt_stages_bad.def``) in ``make check-floorplan-bad``.

Comparison
----------

Both layouts were taken through the clock tree, global routing with repair and detailed routing. The south one is the layout of the
current commit, and the north one is the same flow with the fences. The flow's own reports give the top's slacks and
congestion. The ``lbt_`` paths were timed in a separate session on each global-routed database with global-route
parasitics. Hold buffers are the ``holdN`` cells on the data paths of each segment.

.. list-table:: Loopback stages, south (before) and north (after), after global routing and repair
   :header-rows: 1

   * - Figure
     - South
     - North
   * - first stage, y (um)
     - 7.56 to 63.18
     - 95.04 to 98.82
   * - second stage, y (um)
     - 1.62 to 39.96
     - 0.54 to 3.24
   * - ``lbt_in`` to stage 1, setup at SS (ps)
     - +78.7
     - +63.8
   * - stage 1 to stage 2, setup at SS (ps)
     - +580.2
     - +480.5
   * - stage 2 to ``lbt_out``, setup at SS (ps)
     - +155.1
     - +140.3
   * - ``lbt_in`` to stage 1, hold at FF (ps)
     - +17.7
     - +10.0
   * - stage 1 to stage 2, hold at FF (ps)
     - +26.3
     - +44.6
   * - stage 2 to ``lbt_out``, hold at FF (ps)
     - +26.8
     - +46.5
   * - hold buffers on the three segments
     - 300, 68, 80 (39.6 um2)
     - 711, 4, 0 (63.8 um2)
   * - hold buffers of the top
     - 3441, 6.22% of cell area
     - 3532, 6.30% of cell area
   * - top setup WNS at SS, hold WNS at FF (ps)
     - +79.4, +10.1
     - +52.1, +10.0
   * - nets held to M6 and M7
     - 242
     - 303
   * - overflow of the first route, final overflow
     - 7001 tracks, 0
     - 8688 tracks, 0
   * - tightest area after repair
     - 139% at (109.4, 83.2), 4.2% of the die over 100%
     - 143% at (120.8, 83.2), 3.6% of the die over 100%
   * - M6 and M7 usage
     - 16.48%, 9.22%
     - 18.44%, 11.14%
   * - M6 and M7 guides over the lanes (um)
     - 14742, 7690
     - 18587, 12336
   * - total wire length (um)
     - 301310
     - 319345
   * - detailed route: violations, wire length (um)
     - 0, 234079
     - 0, 249600
   * - detailed route: top setup WNS at SS, hold WNS at FF (ps)
     - +87.3, +9.4
     - +50.9, +8.5

The input path did not gain from losing the crossing. Its least delay is set by hold at FF, where the port takes
its data at the mean leaf clock with no input delay, so each bit needs about 60 ps between pin and register. In the
south layout the crossing supplied most of that. Beside the pin it takes four to seven hold buffers a bit, which cost
15 ps of setup at SS. The worst lines of the north ``lbt_in`` paths::

    lbt_in[48] -> lbt_stage[48]   setup SS   slack 63.77   input536, AND2, 7 hold buffers
    lbt_in[1]  -> lbt_stage[1]    hold FF    slack 10.00   input505, AND2, 4 hold buffers

The stage-to-stage path keeps 480 ps at SS with the whole crossing on M6 and M7. The top's worst path after
repair (``u_recenter.g_seq[1].count[1]`` to ``u_core_regs.code_req[3]``, +52.1 ps) is in the north strip, which
now holds the three first-stage fences and the input hold buffers. The picture of the global route shows the six
fences above and below the three channels.

Decision
--------

We keep the north placement. Every ``lbt_`` path meets setup and hold at both corners, the routes end without
overflow, and the hold share stays under 8%. The bus is now registered at the north edge before it crosses the
lanes, as the floorplan states, and the crossing has a whole cycle with 480 ps to spare. The cost is 27 ps of the
top's setup WNS after global routing (36 ps after detailed routing), 267 more hold buffers (24 um2) and 5 to 7% more
wire. Detailed routing of the north layout ends without violations. Hold at FF after detailed routing (+8.5 ps) is
below the 10 ps that repair keeps in hand, as it was in the south layout (+9.4 ps), and is left to the post-route
repair.

Runs
----

- South: the current commit's top layout, taken as it was built, through detailed routing.
- North: floorplan to global routing with the fences in 3 min 22 s, and detailed routing in 3 min 28 s. The lane's
  global placement was rerun on the changed script and gave the same database, so nothing after it in the lane
  changed.
- ``make check-floorplan-bad`` passes with the new case. The floorplan check passes on the north placement and fails
  on the south one as quoted above.

Not run: post-route repair, the scheduling ECO, finish, GDS, the own checks and the sign-off command on the north
layout. The ``lbt_`` path figures are global-route estimates, not extracted parasitics, and the detailed-route slacks
are those of the routing stage's own report.
