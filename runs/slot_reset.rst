Write slot count after a short hclk reset, and the three figures of release 1.8
================================================================================

Release 1.10 mends the lane's write slot count across an ``hrst_n`` pulse shorter than one hclk and lays every level
out again on the new lane. The layouts of release 1.8 (and 1.9) missed three of the project's own checks, and the new
layouts meet them. The runs below were made on 8 threads in one working build, with the final layouts those that
``signoff/*.sha256`` records.

Slot count
----------

The hclk side of the write FIFO counts write slots from its own reset (``host_slot_gray``), and the rclk side follows
the synchronized count until it sees a step by one. The synchronizer ``slot_sync`` took the rclk reset alone. An
``hrst_n`` pulse with no rising hclk edge inside it ends the rclk link reset at the second rclk edge after the second
hclk edge after the rise, and where an rclk edge fell just before the first hclk edge of the reset, ``slot_sync`` still
held a sample taken before the hclk count was cleared (63). The jump from 63 to 0 was then taken for the step, and the
lane count ran one slot ahead until the lane's next reset.

``slot_sync`` now takes the rclk link reset. The link reset begins with the hclk reset, through the asynchronous
assertion of the reset synchronizer on rclk, so before the hclk count changes, and it ends at least two rclk edges
after the hclk side leaves reset, so the synchronizer passes only samples taken after the change. For an rclk reset
alone nothing changes. The other crossings of the lane and of the bridge were read for the same hazard, a value that
the sending domain's reset changes while the receiving domain may sample it: the FIFO pointers, the late and overflow
toggles and the code handshake take the link reset on both sides, the settings copy and the sent codes were mended in
release 1.8, and the bridge's request and answer fields are held data without a reset.

``host_resets`` now gives 40 ``hrst_n`` pulses shorter than one hclk at cycles ``n0 + 128 - 5`` to ``n0 + 128 + 4``
around the 63 to 0 step, with every lane's rclk moved so that a rising edge falls 0.12, 0.30, 0.55 or 0.88 hclk
before the first hclk edge after the pulse, and 8 ``rrst3_n`` pulses shorter than one rclk near the wrap. The first
four words of every lane after each pulse are judged against the write latency rule, d between 1 and 2 rclk.

.. list-table:: host_resets at 9,600 MT/s, seed 1
   :header-rows: 1

   * - RTL
     - Result
     - d of the judged words
   * - release 1.8 lane
     - BENCH FAIL, 1,278 errors, in every lane at every lead, at offsets -1 and 0 from the wrap
     - 0.56 to 0.94 rclk
   * - mended lane
     - BENCH PASS (also at 8,500 MT/s); the other eleven runs pass
     - 1.56 to 1.94 rclk, 192 words a lane; 1.75 rclk after the ``rrst3_n`` pulses

A failure line on the release 1.8 lane::

    lane 3 word 1 after hrst_n pulse 4 in cycle n0 + 128 - 1 (0.190 ns from 0.154 ns after its rising hclk edge),
    rclk3 edge 0.733 ns before the next: ... d 0.560 rclk, outside 1 to 2

The lane monitors of the bench now take a reset pulse with no clock edge inside as a reset, as the synchronizers do.

Lane layout
-----------

The lane was laid out again with release 1.8's settings. The flow's own timing after routing read setup +145.6 ps at
SS and hold +11.8 ps at FF, against +120.7 ps and +11.8 ps for release 1.8's lane.

Flat hold at FF on the hclk inputs
----------------------------------

Release 1.8 read -2.4 ps (TNS -34.3 ps) on ``lbt_in``, ``host_wr_data`` and ``host_wr_shadow`` into their first
registers in flat timing, and +5.3 ps at the top alone. The input budgets start from the mean clock arrival at the
registers, and flat timing counts the 7,936 lane registers into that mean. The lanes' own trees balance them to the
top's registers at SS, but at FF they sit about 20 ps ahead (skew schedule of release 1.8)::

    fast     top registers                  5568    315.3    326.5    339.7
    fast     u_lane0 registers                      302.5    308.5    314.5

The flat reference therefore lies some 11 ps earlier at FF than the top's own, and the inputs lose that hold. A
post-route hold margin of 10 ps for every endpoint (run layout-r18-2) closed it but moved the base's route. The top's
layout now reads ``constraints/mdb_core.layout.sdc``, the functional constraints with the minimum delay of the hclk
inputs 8 ps lower, so that repair gives those inputs 8 ps more than the rest. Sign-off, the views and the hand-off
read the functional constraints alone.

.. list-table:: hclk inputs of the base top (ECO'd top in flat timing)
   :header-rows: 1

   * - Figure
     - Release 1.8
     - Release 1.10
   * - hold at FF, top alone (skew schedule, host inputs / ``lbt_in``)
     - +6.1 / +6.0 ps
     - +14.9 / +16.4 ps
   * - flat hold at FF, func and shift
     - -2.4 ps
     - +6.0 ps
   * - setup at SS, ``lbt_in`` into its first stage (flow)
     - +25.8 ps
     - +12.6 ps, the top's least

The derivative met flat hold without the margin (+6.1 ps in release 1.8). With it, its ``lbt_in`` setup fell to -1.2
ps in the flow, so the derivative sets no input margin and reads +6.2 ps in flat timing.

Spare reach of the base top
---------------------------

The spare groups are placed after global placement, on the cells as they stand then. Detailed placement and repair
still move the served cells, and a group's spares spread over the rows around its centre, whose mean the check takes
for the group's centre. Release 1.8's spare stage itself already read its farthest cell 25.9 um from a group, and 28
routed cells stood up to 25.8 um from one against the reach of 25.0 um. The groups are now placed to a reach 2.0 um
short of the plan's (``spare_reach_margin``): 37 groups and 765 cells (34 and 714 before), farthest 22.4 um at the
stage and 22.1 um on the routed base.

RAM clock offset of the derivative
----------------------------------

The derivative's RAMs stand three high, and the middle tier's leaves reach their RAMs ahead of the outer tiers by more
than the 4 ps tolerance. Release 1.8 padded those leaves with a buffer, which put them 8 to 12 ps behind the others instead
(routed, the padded leaves' RAMs at 99.4 to 103.3 ps early against 110.6 to 116.7 ps for the rest), and the pins
spread over 17.3 ps. In flat timing the mean of all sinks sits about 1.8 ps earlier than the top's, which took the
earliest pin to 97.6 ps. An early leaf is now first sized from BUFx4 to BUFx16f, and a pad is kept only where it
brings the leaf nearer the latest than sizing does. On the new layout sizing left the four middle leaves 6 to 9 ps
early and each pad overshot by 9 to 12 ps, so the pads were taken back, and the offset is aimed at the plan's 110 ps.

.. list-table:: RAM clock pins of the derivative, early against the mean at SS
   :header-rows: 1

   * - Layout
     - Flow (top registers)
     - Flat timing
   * - release 1.8
     - 99.4 to 116.7 ps
     - 97.6 to 114.9 ps (fail)
   * - pads kept, aim 112 ps (trial)
     - 101.1 to 117.2 ps
     - not run
   * - leaves sized, aim 110 ps
     - 108.2 to 116.7 ps
     - 107.7 to 116.3 ps

ECO 2 on the new base
---------------------

On the first new base, ECO 2 changed V5 to M7, which its frozen table forbids. Two causes were read from the routed
DEFs against the base's:

- ``_1742_``, the clearing register's output of map 3, gains a pin in the ECO and had a via to M6 in the base. Held to
  M2 to M5 for the ECO, it loses that via. The base now holds the nets of the map flag registers (clearing and
  saturated, with their buffered copies, 96 nets) to M2 to M5, so that a fix in metal can route them again below the
  frozen layers.
- Four nets that the ECO does not change (``net5821``, ``net7159`` into the loopback stages, and ``net7537``,
  ``net8704`` in the recentering controller) were routed again around the ECO's pins and got new vias to M6 and M7.
  Holding the loopback nets' layers, a global route without capacity limits and a route without timing each left them
  moving. For the ECO's route every other net with wire on M6 or above (3,666 nets) is now made a special net with its
  wire as special shapes, which the router neither moves nor crosses, and gets its own wire back after the route. A
  check of the router after that reads no violation.

With both, the frozen check passes on the new base (10 of 10 items).

Not checked
-----------

- The sweep places the ``hrst_n`` pulses around the first wrap after the reset before it (``n0 + 128``); later wraps
  are the same logic and were not swept. Metastability is not simulated.
- ``lane_resets`` fails at ``+seed=2`` (13 errors, "sent ... which is no pending write of rank 0" near hclk 11,041)
  with this bench and with release 1.8's bench and RTL alike. Sign-off runs seed 1. The cause has not been looked into.
- The simulator exits with status 0 on a BENCH FAIL, so only the BENCH lines tell a failure, as the Makefile and
  sign-off read them.
