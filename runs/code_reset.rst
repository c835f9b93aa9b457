Sent codes through an hclk reset
================================

Release 1.8 changes the lane's DRAM-side code crossing so that an hclk reset can no longer change the sent codes
while the rclk side loads them, and lays every level out again on the new lane.

Cause and RTL change
--------------------

The sent codes cross to rclk as held data under a max-delay exception without a hold check, whose reason is that
they stay still from the send toggle until its acknowledge. They were reset by ``hclk_reset_n``, so an ``hrst_n``
fall within the flops' aperture of the rclk load edge changed them under that edge, and each of the 32 bits could
take the old or the new value or go metastable. Zero-delay simulation shows only one whole set or the other.

Taking the reset off alone is not enough. During the hclk link reset both toggles stand reset and the resend is
due, so the send condition is true and the first hclk edge after the reset edge loaded the reset held codes. The
rclk side still loads at its first edge after the fall, up to one rclk later, so that load could race the second hclk
edge instead. The sent codes now load only outside the hclk link reset. The echo reset keeps the hclk link reset on
until the rclk side has applied its own, so no load from before the reset is left when the resend changes them.

The other held or qualified crossings were read for the same fault. The FIFO entries and the register bridge's
request and answer fields have no reset. ``LANE_SLIP`` and ``LANE_TIMING`` cross as quasi-static data through a
synchronizer reset by the rclk domain's own reset, while an hclk reset changes their source at any time, so with a
fall close to an rclk edge a sample taken as the change crossed could reach the read path in the first cycle after
the rclk link reset. Their rclk copy is now reset by the rclk link reset, which starts at the fall and outlasts the
change. The write slot count crosses as a Gray count, not as held data, and was left as it is (see Not checked).

An assertion in ``lane_regs`` checks at every hclk edge that the sent codes did not change while a load was possible
before that edge or one cycle earlier, which is the crossing's one-hclk bound.

Test
----

The run ``host_resets`` now sweeps an ``hrst_n`` fall across a ``DRAM_DLY`` write of lane 0, from before the write
takes effect to three rclk after its codes load, in steps of 0.2 ns, with pulses of 0.3, 0.6, 2.0 and 4.4 ns in turn.
Each pass repeats the rclk phase of a reference pass without a reset, so the load edge is known. At every rclk edge
the code ports must hold the old, the written or the reset codes whole and in that order, and end at the reset
codes after the resend. A send that lands must land at its reference edge and no later than the first rclk edge
after the fall. Of 55 falls at 9,600 MT/s, 27 came with the send in flight and 8 of those landed. The bench's hclk
monitor also learned that a pulse shorter than one hclk still resets the domain.

.. list-table:: Bench (``signoff run signoff/mdb_core.toml --only design,bench``) on three versions of ``lane_regs``
   :header-rows: 1

   * - ``lane_regs``
     - Result
   * - sent codes reset by the hclk reset (release 1.7), with the assertion
     - ``host_resets`` fails inside the sweep: ``lane_regs.sv:330: Assertion failed in mdb_tb.dut.u_lane0.u_regs``
       (26 passes of the sweep); the bench without the sweep passes all 12 runs
   * - sent codes without reset but loaded during the link reset, with the assertion
     - ``host_resets`` and ``write_latency`` fail on the same assertion, already at the run's first hclk reset
   * - release 1.8
     - 20 of 20 items pass, and the lane and derivative configurations pass as well

The port checks were also seen to fail on three broken copies made for the purpose: codes whose shadow and Vref load
one rclk late, a load that ignores the link reset, and a sweep that starts after the load. The sweep adds about 5% to
the run's time.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Lane power (mW)
     - Lane setup at SS (ps)
     - Result
   * - release 1.7 lane (release-9)
     - released RTL
     - 3.147
     - +72.9
     - the grade's goal of 3.152 mW met
   * - r18-lane-1 (r18-signoff-1)
     - new RTL, settings as released
     - 3.198
     - +48.5
     - power goal missed; all of it in the clock trees (0.961 against 0.909 mW), with 91 BUFx12 leaves against 64
   * - r18-lane-trial-1
     - clock tree skew limit 41 ps
     - 3.091
     - +18.2
     - taken
   * - r18-lane-trial-3
     - sink clusters of 24
     - 3.216
     - +43.9
     - dropped

The tree builder's own log explains the lane's power. With a skew limit of 20 ps it reported that the 31 ps it keeps
back for skew on purpose took up the whole limit, and that a limit of about 41 ps leaves room. At 20 ps it built an
unbalanced tree with larger leaf buffers that bought some 30 ps of setup. At 41 ps it found nothing to gain by skew on
purpose and built a plain balanced tree (skew 7.4 ps, 249 buffers), which draws 0.107 mW less. The lane keeps +18.2 ps
of setup at SS and +126 ps at 8,500 MT/s.

On the new lane views the base top failed detailed routing with three violations at one register file pin
(``u_map2``, ``wdata_in[59]``), each a via beside the file's M4 supply bar. Each file pin is a 0.024 um square on M4 at
the file's edge. The rows reached to 0.54 um from the file, under the pair of M5 core straps about 1 um west of the
pin column, and the straps' vias down to the rails blocked the M4 tracks of the pins beside the rails there. Routing
again the nets at the violation from their guides (1, 26 and then 193 nets) left the same violations, so that step
was not kept. The base now keeps its rows 1.08 um from the files, which ends the rails short of those straps, and
routed clean. The derivative keeps 0.54 um, on which its own RAM grid was solved.

ECO 2 on the first new base put four of its changed nets on M6 and M7, which its frozen table forbids. The ECO held its
nets to M2 to M4, and the router had no other way for them. It now holds them to M2 to M5, below the frozen layers
(release 1.5's ECO 2 already changed M5), and the frozen check passed on the new base.

Own checks on the new layouts
-----------------------------

Three of the project's own checks miss on these layouts and stand in ``tb/pending``, while the sign-off command passed
all four configurations on them (run r18-signoff-3):

.. code-block:: text

    FAIL hold func fast: WNS -2.4 ps, TNS -34.3 ps, limit 0 ps                      (base top, flat)
    FAIL offset slow: 24 RAM clock pins 97.6 to 114.9 ps early, limit 100 to 120 ps  (derivative, flat)
    FAIL coverage: 30750 cells, median 8.0 um and farthest 25.8 um (u_map4._1237_) from a group centre,
         reach 25.0 um; 28 beyond the reach                                         (base top, spares)

The flat hold misses are hclk inputs into their first registers, which sign-off on the top alone reads at +5.3 ps.
The inputs are timed from the mean register arrival, and in flat timing that mean takes in the 7,936 lane registers,
which on the new lane sit later against the top's than on release 1.7's lane. A post-route hold margin of 10 ps
instead of 6 (run layout-r18-2) would cover the gap, but it moves the base's whole route, and on that layout ECO 2's
router changed two base nets on M6 and M7 (``net5797`` and ``net5864``, into ``lbt_out``), which the frozen table
forbids. The release keeps the margin of 6 ps. The derivative's spare reach, open since release 1.6, now passes
(farthest 21.8 um).

Not checked
-----------

- Metastability is not simulated. The assertion shows the race in zero-delay simulation, and the fix rests on the
  reset order described above.
- The write slot count of the lane crosses as a Gray count through a synchronizer on the rclk domain's own reset. An
  hclk reset jumps it from its count to 0. With an ``hrst_n`` pulse shorter than one hclk and an rclk edge that falls
  one hclk after the first hclk edge of the reset, the rclk side leaves its link reset one edge after the jump reaches
  it, and a jump from 63 to 0 then looks like the step it waits for. The lane count would start about one hclk early.
  This was found by reading the RTL and is neither simulated nor changed.
