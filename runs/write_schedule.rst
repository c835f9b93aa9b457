Write schedule change: synthesis and layout
===========================================

The RTL changed after its freeze for the first-pass findings on bit-slip at burst boundaries and on the write burst
start of the two lanes of a rank (``doc/design_review.rst``, F1 and F2). Both levels were synthesized again and taken
to GDS. This record covers the layout runs that followed, in order. Figures are the flow's own timing after routing
unless stated; the sign-off runs are recorded in ``signoff_final.rst``.

Synthesis
---------

.. list-table:: Synthesis of the changed RTL, against the RTL of the freeze
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - lane cells, flops
     - 8,439, 2,864
     - 8,294, 3,051
   * - ``u_wr_fifo`` cells, flops
     - 1,159, 866
     - 1,428, 1,047
   * - ``u_tx`` cells, flops
     - 651, 66
     - 612, 62
   * - top cells without the lanes, flops
     - 22,334, 5,589
     - 22,352, 5,593

The write FIFO gained the slot stamp of each of its 24 entries (144 flops), the slot counts and synchronizers and the
late flag. The lane's total fell because ``lane_cmp``, which did not change, came out at 2,560 cells against 3,009
before, which is the variation of synthesis on an unchanged unit. The lane proof against the RTL is equivalent.

Lane
----

Run lane-w1, the flow as it stood: setup +156.7 ps at SS, hold +6.6 ps at FF. The worst hold path ran from the
``code_shadow[0]`` port into the code request register::

    code_shadow[0] (input) -> u_regs.request_codes[3]/D     hold FF   slack 6.63

Routing took about 3.5 ps from the input port paths, which the estimate at the clock tree does not see. Raising the
repair margin at the tree from 10 to 12 ps (run lane-w2) added 345 hold buffers and left that path at +6.8 ps, since
repair at the tree did not reach it. The post-route repair was made to take a hold margin per level and to run below
8 ps of extracted hold (run lane-w3): hold +10.1 ps, 815 hold buffers, 3.35% of cell area.

The sign-off command's first look at that lane (run lane-signoff-5, stopped after the lane) failed electrical: 88
scan enable pins of the write FIFO at 0.371 ns of slew against 0.32 ns::

    u_wr_fifo.g_entry[4].entry_word[28]$_DFF_P_/SE    0.320000    0.371350   -0.051350 (VIOLATED)
    scan_en_buffer_0_127/A                             0.320000    0.371326   -0.051326 (VIOLATED)

The stitch stage had built the scan enable tree in clusters of 24 (3,073 pins, 129 + 6 + 1 buffers), but setup
repair after the clock tree removed 46 buffers, and one level-1 buffer then drove 79 scan enable pins and 9 buffers.
scan_en is constant in the functional mode, so no later repair looked at that net. The lane now keeps its scan enable
tree from repair (run lane-w4): the largest scan enable net has 24 loads, setup +173.4 ps at SS, hold +8.4 ps at FF,
665 hold buffers (2.76%). Extracted hold stayed above the 8 ps at which the post-route repair runs.

The same run failed structure, because the allowed list of unread register bus bits still named ``cfg_wdata[3]``,
which ``LANE_STATUS.wr_late`` now takes. It also failed gate-level simulation of ``fifo_pointers`` on the routed
netlist, which was a fault of the bench's read-request scheduler (14 of 60 RTL seeds failed the same way), exposed on
that netlist alone because the simulator drops an unread ``$urandom`` draw elsewhere. The bench was fixed.

The sign-off command then passed the lane whole (run lane-signoff-6), but read its worst hold path at +5.2 ps against
the flow's +8.4 ps, below the 7.5 ps the lane had before the change. The post-route repair was set to a 12 ps margin:
a 13 ps margin (run lane-w5) left +12.9 ps with 1,186 hold buffers, 2.1% more cell area, and 12 ps (run lane-w6) left
+12.1 ps with 959 hold buffers (3.89%).

Top
---

.. list-table:: Top layouts after the change
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold buffers
     - Tree cells
     - Register spread at FF (ps)
   * - core-w1
     - lane-w3 views
     - +86.8
     - +8.4
     - 3,471 (6.41%)
     - 325
     - 17.5
   * - core-w2
     - lane-w4 views, scan enable tree kept in the top too
     - +40.1
     - +1.2
     - 4,554 (8.05%)
     - 198
     - not read
   * - core-w3
     - top's scan enable tree left to repair again
     - +56.9
     - +8.1
     - 4,659 (8.28%)
     - 198
     - 34.7
   * - core-w4
     - ``-max_skew`` 15 in place of 25
     - +56.9
     - +8.1
     - 4,659 (8.28%)
     - 198
     - 34.7
   * - core-w5
     - 16 registers a leaf buffer
     - +69.1
     - +7.6
     - 3,948 (6.91%)
     - 421
     - 20.1
   * - core-w6
     - post-route hold repair below 8 ps
     - +69.1
     - +12.4
     - 4,313 (7.46%)
     - 421
     - 20.1
   * - core-w7
     - lane-w6 views, every stage hashing them
     - +79.3
     - +14.2
     - 4,292 (7.65%)
     - 621
     - 27.7

After core-w2 and core-w3 the hold buffers went over 8% of the top's cell area. Most of the extra buffers sat on the
host input registers (``u_host_if``, 1,039 against 688 in core-w1) and on the register file and rank mux inputs. At
FF the top registers reached up to 22 ps after their mean, against 10 ps in core-w1. The register tree of those runs had 198 cells for 5,490
registers, about 28 registers a leaf buffer, where core-w1 had 325. The builder balanced both trees to about 10 ps,
but routing spread the registers of the sparse tree over 35 ps at FF. A tighter ``-max_skew`` changed nothing
(core-w4 is identical to core-w3), since the builder already met its own limit before routing. Limiting the leaf
clusters to 16 registers gave 421 tree cells, a spread of 20 ps at FF and 6.91% hold buffers (core-w5). The top's
post-route repair then runs below 8 ps like the lane's and leaves +12.4 ps of hold at 7.46% (core-w6).

After the lane's post-route repair moved to 12 ps (run lane-w6), a rebuild reran only the top's outline stage,
whose database came out the same, and took the rest of the top from before. The stamps after the floorplan named
the lane's views but did not hash their content, so the top stayed laid out against the lane-w4 timing views. Every
top stage now hashes the views it reads. Laid out against the lane-w6 views (run core-w7), the top has setup +79.3 ps
at SS, hold +14.2 ps at FF and 4,292 hold buffers (7.65%).

The loopback stages stand in their fences in every run: the first under the ``lbt_in`` windows, the second in the south
margin. The detailed router left no violations in any run.

A rebuild of both levels from synthesis into another build folder gave the same figures to the last digit at 8
threads, so the flow repeats at a fixed thread count.

Not run here: the own checks and the sign-off command on these layouts; both are in the final runs.
