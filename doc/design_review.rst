Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who read only the requirements and
the plan. They worked concrete cases through it, recomputed its budgets and reported only faults they could show with
a failing case. The plan was fixed for each finding in the first table. The changes that followed (rank read
resynchronization, write burst release, the port budget reference, the code resend, the slip tag mask and the map
clear state) were reviewed the same way, and the second table holds that result. A read of the first full pass
(runs, records, constraints, floorplan and layout pictures) gave the third table. The new write schedule that
answered two of its findings was reviewed before its RTL was written, by a reviewer who had no part in it, and the
fourth table holds that result. The map saturation flags of release 1.1 were reviewed the same way before their RTL
patch was written, from the requirements and the interface text alone, and the fifth table holds that result.

Runs named below are bench runs unless stated otherwise. The depth-8 and depth-24 builds set ``FIFO_DEPTH`` by a
define in the bench only. Results are recorded with the runs, not here.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Rank 0 is read at release latency 11 while rclk1 lags rclk0 by a fraction of an hclk. Lane 0 pops word n while
       lane 1 is still empty, and from then on each host word joins word n + 1 of one lane with word n of the other,
       with valid high. A ready flag reaches the top too late to hold the pop back. Writes fail the same way when one
       lane's FIFO is full or one lane is reset.
     - high
     - Lanes return ``rd_valid`` with ``rd_data`` and ``host_rd_valid`` is the AND of the two. A lane popped while
       empty owes the pop and discards its next word. For writes the top keeps per-lane credits that cover pushes in
       flight and pushes both lanes of a rank or neither.
     - ``rank_drift`` (independent rclk drift in one rank, release latency 11), ``write_fill`` (write FIFO filled and
       one lane reset mid-burst). Both check word integrity per DQ.
   * - 2
     - At a FIFO depth of 24 (or 12, 20) a Gray pointer wraps from Gray(47) to Gray(0), which changes three bits. The
       synchronizer can take a false pointer and the read side pops stale entries once per wrap. Neither RTL
       simulation nor sign-off sees it.
     - high
     - Pointers use a code that changes one bit per step at any even depth, taken from the middle of a reflected Gray
       sequence.
     - FIFO pointer assertion on every update, in every run at the chosen depth of 24 and in the depth-8 and
       depth-16 builds, with ``fifo_pointers`` wrapping both FIFOs at every occupancy
   * - 3
     - A word released at the 14-hclk limit stays at most 7 hclk in the read FIFO, so at most four entries hold data.
       At depth 16 or 24 the rest of each lane's read FIFO cannot be used, and choosing the depth to reach a cell
       count adds logic for size.
     - high
     - Read FIFO fixed at 8 entries, with the derivation in the plan. ``FIFO_DEPTH`` (8 to 24) sizes the write FIFO
       only, where depth absorbs drift and the host's bursts, and the drift absorbed is stated.
     - First synthesis cell table by unit in runs/. ``workload`` checks the latency of each read word against 14 hclk,
       and ``read_latency`` checks it at release latencies 11 to 14 with the peak read FIFO occupancy.
   * - 4
     - The 21,000-cell lane estimate is about twice what its units make (about 2,300 registers, 10,000 to 13,000
       cells), while the top has more registers than a lane.
     - high
     - Per-unit register estimate in the plan. Planned sizes are corrected after the first synthesis, and no logic
       is added to reach a size.
     - First synthesis of both levels, cell and area table in runs/
   * - 5
     - The recentering controller steps lane 2's shadow code and a register write to its delay code follows one hclk
       later. A load toggle flips twice within one rclk and both loads are lost, or the code is sampled mid-change
       (31 to 32 loads 0 or 63). Map counts tagged at the top after a variable crossing delay land about 10 words on
       the wrong point.
     - high
     - Request and acknowledge crossing with a held code register, later changes merged into the next request. A
       side's codes belong to the controller while it is enabled, and register writes to them get ERROR. The rclk
       side tags each word with the point in force at capture, after the programmed PHY latency, and the tag travels
       with the word.
     - ``code_change`` (back-to-back changes from the controller and the register port, checked at the DRAM PHY code
       ports), ``registers`` (ERROR on owned codes), ``recenter`` (each lane map point against the model's count of words
       captured under it)
   * - 6
     - Point A (delay 10) is fed 100 times, then its neighbour B (delay 11) in the same word. Forwarding only the
       32-bit add result writes B as 201 instead of 1.
     - high
     - The accumulator and the write-back register hold the whole 64-bit word, and the adds change only the
       addressed half.
     - ``map_forward`` (back-to-back points into one word in alternating halves, then one and two requests apart,
       against the model)
   * - 7
     - Under sustained reads each lane is popped every other hclk, so maps 0 to 3 get at most 500 points per 1000 hclk
       and the map throughput goal fails by construction.
     - high
     - ``lane_cmp`` sends each popped word as two 4-UI halves on consecutive hclk, with a two-word buffer.
     - ``workload`` (``map_points_per_kcycle`` of at least 1000)
   * - 8
     - ``hrst_n`` falls while the AHB master reads a lane register, and HREADYOUT stays low for the whole reset. The
       AHB reset rises just before an fclk edge and the master writes in the first cycle, so the address phase is
       lost and the slave answers OKAY.
     - medium
     - ``hrst_n`` is synchronized into fclk and every transfer during an hclk reset gets the two-cycle ERROR. The
       AHB reset is ``ahb_hresetn``, released on an fclk edge and timed as an AHB input, so the first cycle is taken.
     - ``host_resets`` (hclk reset during an AHB read, AHB write in the first fclk cycle after ``ahb_hresetn`` rises, and
       an access in the first cycle after each reset)
   * - 9
     - The outline first stated (253 by 115 um) puts the top at 41% utilization instead of 52%, because the
       three-high RAM stack fixes the height.
     - medium
     - The RAM arrangement is a free variable, solved from the first synthesis together with the strip height, the
       lane aspect and the channel width.
     - Floorplan check script (utilization per level, aspect ratio, channel widths)
   * - 10
     - Each RAM input needs 50 ps of hold at every corner from a typical-only view. At a common insertion several
       hundred RAM input nets need several hold buffers each, which takes most of the top's 8% budget and leaves too
       little for the host bus and the lane boundary.
     - medium
     - The RAM clock pins are scheduled 100 to 120 ps early at SS as a fixed offset, with at least 30 ps left at FF.
       Hold from the RAM outputs into the accumulator is checked at FF.
     - Skew schedule report, hold-buffer share per level at FF

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - One lane of a rank is reset while the rank carries read traffic. Its FIFO is emptied and its owed pops are
       lost, while the other lane keeps its words. The rank then joins words of different bursts for good, or stays
       invalid if the reset lane does not catch up.
     - high
     - A lane raises ``rd_error`` after an rclk reset, an overflow or while not ready. The rank enters
       resynchronizing, both lanes are flushed and requests return invalid, and the rank is aligned again after both
       lanes have been idle for 8 hclk, longer than the 3 hclk by which the lanes' arrival of one word can differ.
     - ``lane_resets`` (each lane reset alone in read traffic, words checked after the rank realigns)
   * - S2
     - The write FIFO sends a word as soon as the rclk side sees it, so the FIFO runs almost empty. A small drift of
       the strobe against hclk then leaves the rclk side finding it empty in mid-burst, and the DRAM write burst gets
       holes.
     - high
     - A burst starts ``wr_latency`` rclk (default 4) after the rclk side first sees the FIFO non-empty and ends when
       it finds it empty. The FIFO then absorbs ``wr_latency`` rclk of late drift and the rest of its depth, less the
       synchronizer entries, of early drift. The two lanes of a rank start within one rclk, which the PHY's write
       levelling absorbs.
     - ``rank_drift`` (write bursts under rclk drift must leave without holes) and ``write_fill`` (burst release
       latency), at the chosen depth and in the depth-8 and depth-16 builds
   * - S3
     - Host and loopback budgets of 330 ps and 470 ps are counted from the clock port, while the core's registers
       are clocked 595 ps later, more than half a period. Beside the PHY the core's outputs arrive late and its inputs
       see the PHY's next word before their capture edge, although the block passes alone.
     - high
     - Budgets count from the mean leaf clock arrival. The host PHY and the ``lbt_`` neighbours must clock their I/O
       registers from a clock aligned with the core's leaf clock at each corner, which is stated as a requirement in
       the integration notes.
     - Port timing at SS and FF in sign-off, skew schedule report (port registers against the mean arrival)
   * - S4
     - After a lane's rclk reset the DRAM-side code outputs return to reset values, while the registers and the
       hclk side still show the trained codes. Traffic runs at the wrong delays, and the maps are tagged with points
       that the PHY is not using.
     - high
     - The lane resends its held codes after either domain leaves reset and stays not ready, with writes dropped and
       its rank resynchronizing, until the acknowledge and the ready delay.
     - ``write_fill`` (a lane reset mid-burst, its code ports return to the register values) and ``lane_resets``
   * - S5
     - With a read slip of s UI the aligned word takes s UIs from the previous capture. When the sweep moves the
       point between the two captures, the word's shadow bits come from two settings under one tag, which biases
       the measured eye at the edges.
     - medium
     - A shadow bit from the previous capture whose tag differs from the aligned word's tag is replaced by the main
       bit, so it does not count as a mismatch.
     - ``code_change`` (lane maps and counters exact while the point changes every few words, with read slips),
       ``lane_resets`` (bit-slip history after an rclk reset)
   * - S6
     - Software sets a map's run bit while its clear is still writing zeros. Points accumulate into words that are
       then cleared, or a later zero overwrites a fresh count.
     - medium
     - A clearing map is busy. A run-bit write, a read and a second clear get ERROR until the last zero is written,
       ``MAP_STATUS`` has a clearing bit, and the recentering controller does not touch maps.
     - ``map_forward`` (start, read and second clear inside the clear's 128 hclk), ``registers``

First-pass review
-----------------

Items F1, F2 and F5 changed the RTL after its freeze. The changes are named in the plan and in their commits.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - One write burst of 2 words with ``wr_slip`` = 3 on DQ1, then no writes for 1 us. The last 3 UIs of word 1 on
       DQ1 left with the first word of the next burst, 1 us later, so the DRAM received this burst short on DQ1. The
       read side mirrored it: the first aligned word of an isolated read burst took its low UIs from the last valid
       capture of the previous burst. A bench that followed the old text passed, because the model followed the same
       rule.
     - high
     - The write bit-slip acts on a stream of one word per rclk with zero where no word leaves, and a burst with any
       non-zero slip carries a tail cycle with ``dq_wr_valid`` = 1. The read capture register takes every cycle, and
       the PHY fills the cycle before a valid window with the UIs that precede the burst.
     - ``write_fill`` (every slip 0 to 7 on every DQ, gaps of 1, 2 and 12 rclk, writes and reads checked per DQ and
       UI; the 2-word case with 1 us idle), and every run through the model's per-cycle write check
   * - F2
     - The write burst of each lane started ``wr_latency`` rclk after its own synchronizer first saw the FIFO
       non-empty, so the two lanes of a rank started one rclk apart from burst to burst as the strobes drifted.
       Write levelling is a static training and cannot take up an offset that changes at every burst.
     - high
     - A deterministic schedule: words are stamped with a two-hclk write slot marked by ``wr_phase`` from the top, and
       each lane sends a word when its own slot count, aligned once after link reset, passes the stamp plus
       ``wr_latency``. Both lanes of a rank keep one offset between resets, below one rclk, which levelling is
       trained on after every reset. This replaces the burst release of S2.
     - ``write_latency`` (latency of every word of both lanes of a rank under phase wander, before and after a lane
       reset, and ``wr_late`` only past the early margin); ``write_fill`` (schedule for ``wr_latency`` 1, 9, 15)
   * - F3
     - Both loopback stages sat in the south margin, so the whole north-south crossing of 144 bits lay in the 470 ps
       input path and crossed the lanes unregistered.
     - medium
     - Global placement fences stage 1 under the ``lbt_in`` windows at the north edge and stage 2 in the south margin.
       The crossing is a whole-cycle register path on M6 and M7.
     - Run lbt-north-1 (``runs/lbt_stages.rst``); the floorplan check's ``lbt_stages`` rule with its bad case
   * - F4
     - The lane's timing view times recovery on ``hrst_n`` and ``rrst_n`` with one number at an ideal edge, up to
       about 65 ps optimistic at the pins' slew limit, and the top's sign-off uses that view.
     - medium
     - The flat run times every recovery check behind each lane reset pin through the lane netlist at the delivered
       slew and fails on a negative slack or a pin with no check. The integration notes state the view's limit.
     - ``make check-flat-timing`` (run flat-recovery-1 in ``runs/own_checks.rst``), ``check-flat-timing-bad``
   * - F5
     - Three mutants survived: the bridge's hold-off count after an hclk reset starting one cycle early, a write
       burst counter, and the scan-bypass inverter of the reset synchronizer.
     - medium
     - The specification gives the exact first AHB cycle after each reset. The write burst counter left the RTL with
       the schedule of F2. The inverter stuck at 1 changes no port in either mode, since the asynchronous clear
       removes the only state in which it differs, and the proof finds it equal to the RTL. The design was not
       changed for any mutant.
     - ``host_resets`` (a write at the second and the third fclk edge after an hclk reset, and the cycle it shows on
       ``host_dly_code``), ``make bench-hold-off-bad``, ``make reset-sync-equiv`` and ``reset-sync-equiv-bad``
   * - F6
     - The README took hold from one pair of runs and other figures from later ones, under one commit.
     - low
     - Every figure of the README's status and targets comes from one run set, named with its commit.
     - README

Write schedule review
---------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - hclk domain released last: the rclk count taken in the first cycles after link reset could load the value that
       the hclk count held through its reset, one slot ahead, so ``d`` fell below 1 rclk and the latency below the
       stated window.
     - medium
     - The rclk count follows the synchronized count until it sees a step of exactly one after link reset, and only
       then counts on its own.
     - The model's per-word schedule check in every run (``d`` within 1 to 2 rclk after each realignment), with the
       hclk and lane resets of ``host_resets``, ``lane_resets`` and ``write_latency``
   * - W2
     - A short hclk reset that an rclk sampler could miss would restart the hclk count and pointers while the rclk
       side kept its own.
     - medium
     - The rclk side takes either domain's reset at once through the reset synchronizers, so every hclk reset puts it
       in link reset. The text states it and what leaves after the reset.
     - ``host_resets``, ``write_fill`` (lane reset in a burst)
   * - W3
     - A literal compare "R >= S + W" on 6-bit counts sends stamps 60 to 63 four rclk early at the wrap.
     - medium
     - 6-bit counts and the due rule ``(R - S - W) mod 64 < 32``, with the alias limit stated.
     - ``write_latency`` and ``write_fill`` run through many wraps of the count
   * - W4
     - A late flag taken as "R past S + W" flags every second word of a slot and every word behind a 2:1 burst.
     - low
     - Late only when a word is taken past its due cycle with no word taken in the cycle before.
     - ``write_latency`` (2:1 bursts at zero drift leave ``wr_late`` at 0)
   * - W5
     - The register row said values 0 and 1 of ``wr_latency`` make every word late, which the schedule contradicts.
     - low
     - Values below 2 leave no margin for a late synchronizer resolution.
     - ``write_fill`` (``wr_latency`` 1)
   * - W6
     - Wording a bench would assert wrongly: a fixed time for every word (false under queueing), equal stamps in both
       lanes, ``dq_wr_valid`` as "a write word", and levelling retrained after a lane reset only.
     - low
     - The text says when a queued word leaves, that stamps are paired alike, that ``dq_wr_valid`` marks a word or a
       tail, and that levelling is retrained after any reset.
     - ``write_latency``, ``write_fill``
   * - W7
     - The unit table still gave write FIFO entries of 32 bits, without the stamp.
     - low
     - Entries are 32 bits and a 6-bit stamp; sizes follow from the new synthesis.
     - Synthesis of the changed RTL
   * - W8
     - At depth 8 a word occupies up to ``W + 6.5`` entries, so ``W`` = 2 drops writes at line rate.
     - low
     - The plan states that depth 8 needs ``W`` = 1, with no margin, and drops words of 2:1 host bursts. Depth 24
       stays chosen.
     - ``make bench-depths`` (depth 8 with ``wr_latency`` 1)

Saturation flag review (release 1.1)
------------------------------------

The reviewer worked the Release 1.1 section of *MDB core interface* cycle by cycle against the rest of that text.
Every finding was fixed in the text before the RTL patch was written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A W1C of ``STATUS[4]`` in cycle s against a point written in cycle s + 1: the text gave the outcome by the
       cycle s in which a request reaches the register file, which no port shows, and no cycle for lane points
       from the top ports. No check could be written for the same-cycle rows.
     - medium
     - Cycle s is given from the fclk edge that raises the bridge request (third rising hclk edge after it, one
       later inside the synchronizer window), and a lane point's write cycle from ``host_rd_req`` (n + 10 and n + 11).
     - ``registers`` (W1C against a set at s, s + 1), ``map_forward`` (lane and host write cycles)
   * - S2
     - A clear written in cycle s: Map read and clear wrote zeros from cycle s + 1, Release 1.1 made the map clearing
       and the flag 0 from s + 3, so zeros were written while ``MAP_STATUS`` showed the map saturated.
     - medium
     - One set of cycles in both sections: zeros in s + 3 to s + 130, clearing over the same cycles, flag 0 from
       s + 3.
     - ``map_forward`` (clear against the flag)
   * - S3
     - An interrupt handler reads ``MAP_STATUS`` and then clears ``STATUS[4]``; a second map saturating in between is
       lost for good, since its bit is set and can no longer rise.
     - medium
     - The text gives the order: W1C first, then read ``MAP_STATUS``, with the cycles that make it safe.
     - ``registers`` (a second map saturating after the W1C sets ``STATUS[4]`` again)
   * - S4
     - ``rrstK_n`` in mid-traffic: the text said map K writes no new point, but words delivered before the reset
       reaches the hclk side still give their points, which can set the flag.
     - medium
     - The text says those points are still written, up to 9 cycles after the word's pop, and that no later word is
       delivered.
     - ``lane_resets``
   * - S5
     - The row for a saturating write in the cycle the clear starts gave an outcome that no port can show and that
       contradicted the Timing rule.
     - low
     - The row keeps only "cannot occur" with its reason (the clear is refused while busy and starts two cycles
       after the check).
     - ``map_forward`` (clear refused while a point is in the pipeline)
   * - S6
     - The W1C row mixed "written in" and "rise in", leaving a point written in cycle s undefined.
     - low
     - The row speaks of the cycle in which the point is written, both ways.
     - ``registers``
   * - S7
     - The fall of ``ahb_irq`` on an hclk reset was bounded at two fclk cycles, without the synchronizer's window.
     - low
     - The hclk interrupt register falls at the first hclk edge in reset, and ``ahb_irq`` at the second fclk edge
       after it, or the third.
     - ``host_resets``
   * - S8
     - "A clear is the only way to lower one" contradicted the reset rule of the same section.
     - low
     - "A clear or an hclk reset".
     - ``host_resets``
   * - S9
     - The opening counted 768 map halves; six maps of 128 words have 1,536.
     - low
     - Corrected.
     - none needed

Hold plan review (release 1.2)
------------------------------

A reviewer who had no part in the hold plan of release 1.2 worked it through with the requirements, the constraints
and the kit's Liberty at FF and SS, at the port, boundary and RAM registers. The plan was mended before the layout.
Setup at SS on every port and boundary class, the RAM paths at both corners and the delay per area of the delay cells
were worked too and showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A DRAM read input at FF: the top's timing counts it from the ``rclkK`` port, where the top has no rclk
       register, while Port budget reference asks the PHY to align with the lane's leaf clock and flat timing counts
       from the lane registers' mean. The plan gave the two readings without saying which one binds, and did not
       budget the delay chains.
     - medium
     - Port budget reference states that the top counts the DRAM budgets from the port, the stricter reading at hold,
       and meets it, while flat timing counts from the lane registers. The chains, about 0.2 um2 a bit, are budgeted
       inside the 5.0%.
     - Sign-off of the top (hold at FF), flat timing, the hold-buffer check
   * - H2
     - A host write input at FF: the plan put the reference's early arrival 28 ps under the mean by the derate alone,
       where the derate gives 16 ps, and took 50 ps of skew for every input.
     - low
     - The 28 ps are the reference register's own 12 ps under the mean and the 16 ps of derate. The skew runs from 22
       to 51 ps with the capture register.
     - ``runs/hold_recovery.rst`` (diagnosis)
   * - H3
     - A 47 ps offset at SS on the port registers keeps about 59% at FF, as the RAM offset does, not half, and with
       the registers' own spread the window allows 19 to 28 ps at FF, not 22 ps.
     - low
     - The bound is given from the measured ratio and the spread, and the case against the offset from the derate
       cost of the unshared branch at FF.
     - None needed (no offset is built)
   * - H4
     - A DRAM read input at FF needs about 76 ps (21 ps clock branch with its derate, 44 ps view hold, 10 ps
       uncertainty), not 65 ps.
     - low
     - The plan gives 76 ps, of which the bit's own path gives 13 ps.
     - Sign-off of the top (hold at FF)
   * - H5
     - An hclk input left at the 4 ps trigger after the post-route repair reads 3.3 ps worse in flat timing, since
       the flat mean takes in the lane registers (318.7 against 322.0 ps at FF), and would end at 0.6 ps.
     - low
     - The post-route repair triggers under 5 ps and repairs to 6 ps.
     - Flat timing (hold at FF), sign-off of the top
   * - H6
     - Without the RAM offset the RAM inputs would need one delay cell a net, about 50 um2, not most of the top's
       share, while the map loop would lose about 113 ps of setup at SS and fail.
     - low
     - Budgets gives the map loop's setup as the reason for the RAM offset and the hold cost as the second.
     - Skew schedule report (map loop setup at SS)

Speed grade review (release 1.3)
--------------------------------

A reviewer who had no part in the plan of the 9,600 MT/s grade worked it through with the requirements, the
specification and the kit's Liberty at SS and FF: the map loop with the RAM offset, the host and ``lbt_`` port
registers with their delay cells, and the lane boundary. The plan was mended before the layouts of the release. The
map loop arithmetic, setup and hold at the RAM pins, the host and ``lbt_`` output paths, the derived bounds (crossing
and reset bounds, scan budgets, the port register window, release latency and drift in ns) and the reset cases of the
register port were worked too and held.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The worst ``lbt_in`` bit of release 1.2 has +14.0 ps at 833.33 ps with 133 ps of delay cells. A hold rule
       that keeps 10 ps of setup in hand leaves 4 ps at SS, which buys about 1.5 ps of hold at FF, while 5% of the
       hold endpoints lose more than 1.4 ps between the clock tree and the route. Such a bit is left failing hold
       after routing, and one that loses over 9.4 ps can meet neither check.
     - high
     - The setup margin rule for hold repair was dropped. The plan counts the delay cells' setup cost in the
       ``lbt_in`` budget and names the capture clock as the lever that gains at both corners. The skew schedule
       report now gives the port registers' arrivals against the mean with their worst port slacks at SS and FF.
     - Sign-off of the top (setup at SS and hold at FF on ``lbt_in`` and the host inputs), flat timing,
       ``runs/speed_grade.rst`` (setup groups)
   * - G2
     - On a hold-bound port input the plan's means for a missing group lose: an SLVT port buffer gains 11.3 ps at
       SS and loses 4.9 ps at FF, which costs 12.7 to 15.7 ps of setup to buy back. A later capture leaf costs setup
       too, against the plan's reason for no port offset.
     - medium
     - The plan gives separate means for register paths and for hold-bound port inputs, whose lever is the capture
       leaf inside the window.
     - As G1
   * - G3
     - Lane boundary: two shares of 401.7 ps fill 833.33 - 30 ps exactly and leave nothing for the derates on the
       clock paths that the two sides do not share (15 to 60 ps) or for the lane registers landing up to 7.4 ps
       after the top's. A lane using its whole share would pass its own sign-off and break the top's.
     - medium
     - A reserve of 67 ps comes off the period first. Each side takes 368.2 ps, the lane's constraints put 435.2 ps
       outside each boundary port, and the lane's bar is 51.5% of the period.
     - Sign-off of the lane (port budgets), flat timing (lane to top and top to lane)
   * - G4
     - The plan's setup table bottomed out at +11.9 ps while the top's worst was +6.9 ps at sign-off and +5.7 ps
       flat, in a group that the table did not name.
     - medium
     - The table names the register file status and host comparator paths (+8.1 and +11.1 ps by the flow's
       extraction) with their budget.
     - Sign-off of the top, flat timing
   * - G5
     - The map loop's +16.5 ps covers an SS access of at most 256.5 ps, 18% over the typical 218 ps. A register file
       that slowed like the kit's buffers (1.38 times) would miss by 44 ps at 9,600 MT/s. The plan did not mark the
       figures as estimates.
     - medium
     - The map loop figures are marked as estimates on a typical-only view, and the access that the grade tolerates
       is stated (about 256 ps, 266 ps with the offset at 118 ps).
     - Sign-off of the top (its note on typical-only views), skew schedule report
   * - G6
     - An offset moved to 120 ps as the top measures it reads about 1.5 ps larger in flat timing, over the limit.
     - low
     - The plan caps a moved offset at 118 ps as the top measures it.
     - Flat timing (offset at SS)
   * - G7
     - A delay cell's SS to FF ratio was given as 2.5 to 2.8 where the plan's own pairs give 2.47 and 2.86, and 2.7 to
       3.2 with the derates.
     - low
     - Restated.
     - None needed
   * - G8
     - The host row of the setup budgets left out the register's setup on inputs and its clock to output on
       outputs, which the ``lbt_in`` row deducts: about 380 ps in and 327 ps out, not 410 ps.
     - low
     - Restated.
     - Sign-off of the top (port budgets)
   * - G9
     - The interface specification gave only the periods of 8,500 MT/s and the read bound, write latency and drift
       limits in ns at that grade. A check in ns at the new clocks would accept a read at 15.8 hclk.
     - low
     - *MDB core interface* gives both grades' periods and each figure in ns at both grades; the limits stay in
       cycles.
     - Bench runs at the 9,600 MT/s periods (``write_latency``, ``read_latency``)

ECO 2 specification review (release 1.4)
----------------------------------------

A reviewer who had no part in ECO 2 worked its cases through the requirements and the interface text (*MDB core
interface*, Release 1.4), and the text was mended for each finding below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A testbench writer looks up the base of release 1.4. The section named release 1.3 as its reference, which
       the note never defined, and said that all text outside the section described the base, the Release 1.0
       column included. ``ID`` gave no release.
     - medium
     - The section opens with what releases 1.2 and 1.3 are at the ports (the function of release 1.1 and its
       ECO 1, laid out again from its RTL, then the 9,600 MT/s grade) and says that releases 1.0 to 1.3 and the base
       read 0x4D444231. The sentence on the base excepts the Release 1.0 column.
     - ECO 2 bench, run ``registers`` (``ID`` value)
   * - E2
     - An accepted clear of map 2 after power-up, cut at s + 60 by an hclk reset of 3 ns that the fclk side does not
       see. Firmware reads clearing at 0, runs the map and waits for ``STATUS[4]``, which never rises with ECO 2. The
       text asked for a clear after each hclk reset but gave no way to recognize one.
     - medium
     - No readable bit was added, because ECO 2 is kept to the smallest change in metal. Release 1.4, Resets, says
       how firmware recognizes an hclk reset (a run bit, an enable or ``RC_DWELL`` that it set reads its reset value,
       and an ERROR need not be seen), that it must then clear every map again, and that a map whose clear was cut by
       an unseen reset has its flag disabled until its next clear, with nothing to show it.
     - ECO 2 bench, run ``host_resets`` (hclk reset during a clear and in mid-traffic, map run after an hclk reset
       without a clear, access in the first cycle after the reset)
   * - E3
     - An accepted clear starting in cycle s made the map cleared from s + 4, which no port can tell from any cycle
       up to s + 131, while three other sentences read as if the clear had to finish.
     - low
     - The rule is given first as a testbench sees it (a point written in s + 131 or later can raise the bit, and
       the clear's own zeros never do), then at the registers with s + 4, in one wording.
     - ECO 2 bench, run ``registers`` (clear then saturate)
   * - E4
     - Maps 0 and 4 run while ``ahb_hresetn`` pulses, and ``MAP_CLEAR`` = 0x11 follows in the first fclk cycle
       after it. The text said that the write clears the maps, where the busy maps refuse it with ERROR.
     - low
     - A ``MAP_CLEAR`` there is accepted or refused as at any other time, and an accepted one makes the map count as
       cleared as under Release 1.4, Timing.
     - text only
   * - E5
     - Outcomes were stated two to four times, and the copies differed. Only the release 1.4 copy of a map run
       before its first clear gave the four-state outcome of release 1.3.
     - low
     - Each release 1.4 outcome is stated once, under Timing, and the table and Resets refer to it. The column of
       releases 1.1 to 1.3 refers to the Release 1.1 rows, which now hold the four-state remark.
     - ECO 2 bench, run ``registers`` (map run before any clear with counts of 255, refused clear arms nothing),
       four-state reset check on the ECO 2 RTL
   * - E6
     - A reader who starts at the register map finds the release 1.1 rule for ``ID``, ``STATUS[4]`` and the
       saturated bits with no pointer to ECO 2, and the sentence on every other port left out ``ahb_irq``.
     - low
     - Those rows and the Release 1.1 rows of a map run without a clear say that they differ with ECO 2. The
       sentence excepts ``ahb_irq`` through ``STATUS[4]``.
     - text only
   * - E7
     - A clear cut at s + 60 by an hclk reset. The text gave neither the order of the words nor whether the zero due
       at the cut is written, so the map words read back after the reset could not be predicted.
     - low
     - Map read and clear gives word w in cycle s + 3 + w. Resets of one domain says that with ``hrst_n`` falling in
       cycle c the zero due in cycle c is still written, because the RAM write port has no reset, and later words
       keep their old counts. Both were checked against the accumulator RTL.
     - ECO 2 bench, run ``host_resets`` (hclk reset during a clear)
   * - E8
     - "Cleared" named a complete clear, the W1C of ``STATUS[4]`` and the new state, and "when map M is cleared in
       cycle t" read as the cycle of the clear itself.
     - low
     - The state is always "counts as cleared", and the text says once that it is not the clearing field of
       ``MAP_STATUS``.
     - text only

Derivative review (``mdb_core_c16``)
------------------------------------

A reviewer who had no part in the plan of the derivative worked it through with the requirements, the plan and the
interface text before its RTL was written, reading the base's accumulator and register file to see what the
derivative extends. The plan and the interface were mended for each finding below. The forwarding at 128 bits was
worked cycle by cycle and held: a point followed by its neighbour in the other register file one and two requests
later, the same point back to back, alternate register files on one word, and a write of request t - 2 on the edge
that reads the same word for request t, with the compares on the 7-bit word and both register files read with every
point. A clear cut by ``hrst_n`` leaves the same words zero in both register files, since one clearing flop enables
both. The address decode of the 2 KB map ranges, the ERROR of byte, unaligned and busy accesses, saturation at exactly
65,535, a point adding 0 to 65,535, the flag on the written point alone and the cleared rule of ECO 2 also held.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Twelve register files under the base's floorplan rules. Three high (100.8 um, 105.1 um with gaps) breaks the
       rule of a stack no taller than the lane height and 3 um (83.7 um). Two high, at 52% and 2.2:1 with the top
       cell area grown by about 500 um2, gives a die of about 238.5 x 108.4 um and a west block of 63.6 um, of which
       six register files take 50.2 um and leave 13.4 um for three ``map_acc`` columns that need about 31 um. Widening
       the block to 81.4 um puts the top at 41% (2.2:1) or 46% (2.36:1).
     - high
     - Register files three high in two map columns with the west block at the full die height. The die height of
       about 108.4 um that the area sets clears the stack by 3.3 um, the columns get about 15.1 um each, and the
       north strip starts east of the block with the AHB nets crossing it on M6 and M7. The plan gives the sizes as
       estimates, and the floorplan check takes the three-high stack in place of the base's RAM height.
     - Floorplan of the derivative's first synthesis, floorplan check in CI, layout run (utilization and outline)
   * - C2
     - Map loop at SS, 9,600 MT/s. The table took 65 ps for setup and OCV where the base takes 70 ps at the same
       grade, and claimed no added depth. The base's mux and adds used about 535 ps of 593 ps (57.9 ps left in
       release 1.3, +11.9 ps from ``use_acc`` in release 1.2's layout, its worst start point). At 128 bits each
       forwarding select drives 128 loads and the register file select 192, twice the base's, and the carry and
       saturation of a 16-bit add fan out to 12 and 16 bits. Each costs a buffer level of 20 to 30 ps at SS on a path
       that the RAM offset does not help, which would take release 1.2's +11.9 ps below zero.
     - medium
     - Allowance back to 70 ps (about 493 ps, 593 ps with the offset). Selects held in copies of at most 32 loads.
       The high bits select between the old value and the incremented one forced to all ones, the carry is formed
       twice, and saturation loads only the low four bits. The expected slack is stated against the base's.
     - Layout run of the derivative (map loop setup at SS in the skew schedule report), sign-off of the derivative
   * - C3
     - The derivative is built with ECO 2's patch applied to sources that carry the ``MDB_C16`` changes. The patch's
       hunks sit on the RAM instance and the flag's assignments, which the 16-bit width changes. A flag copied under
       the define keeps no cleared state, so a derivative map run before its first clear raises ``STATUS[4]``, or a
       hunk applies with fuzz to the wrong branch.
     - medium
     - The width changes only the full-count test and the RAM instance, the flag's assignments stay single lines for
       both widths, and the build applies the patch without fuzz and stops on a failed hunk.
     - Four-state reset check of the derivative, every map fed before any clear (its bad case, the derivative
       built without ECO 2's patch, fails on ``ahb_irq``); the derivative's build from a clean checkout in the release
       run. No bench run raises an uncleared map to 65,535.
   * - C4
     - Map 0 runs and ``hrst_n`` falls in cycle c, the write cycle t of a point. The interface said that points in the
       pipeline are lost and unwritten, but the write enable is a flop with a synchronous reset and the RAM write port
       has no reset, so the point is written in cycle c, as the zero of a clear is. A read after the reset shows it.
     - medium
     - *MDB core interface*, Release 1.1, Resets: the point due in cycle c is written and sets no bit, later ones are
       lost. The derivative's section adds that it goes to its own register file alone. The plan's table of an hclk
       reset says the same.
     - Not covered. The derivative's bench cuts a clear by a reset part way, but no run writes a point in the cycle
       of the reset (listed as open in the README).
   * - C5
     - Read of point 2k + 1 of map 2 after its last point was even. The plan selected the named register file "in
       the cycle of the read" without a register for it, and the base's request register loads the half only for a
       point. A select left on the point path returns point 2k.
     - low
     - The request register takes ``shadow[0]`` of a read with its word, and its copy one stage later selects the
       read data in cycle s + 4.
     - Derivative bench: every full-map check reads all 256 points and both halves after points to both register
       files. Reads alternating with points to the other register file are not run.
   * - C6
     - Twelve register files at 5 mW each draw 60 mW, 95 mA at 0.63 V, twice the 48 mA that the base's grid in the
       west block was sized for within the top's 1.5%, and the RAM offset covered 12 clock pins where there are 24.
       The plan was silent on both.
     - medium
     - The plan counts twelve sources at 5 mW for the grid and the IR drop check, and the offset covers all 24 pins
       with the base's targets.
     - Layout run and sign-off of the derivative (static IR drop, skew schedule report)
   * - C7
     - Size. The plan's own list (128 flops a map) gives 768 flops, and the four 64-bit muxes added to each map
       (forwarding, merge, zero of a clear, read select) 1,536 cells more, already over the planned 2,000.
     - low
     - About 520 cells a map, 3,100 in all, and a planned size of 25,600. The locked ceiling of 49,000 stays, 1.9
       times the planned size.
     - First synthesis of the derivative: 26,176 cells with its macros, so the planned size was corrected again to
       26,200 (cell table by unit)
   * - C8
     - A host point adds up to 8, so a host map point at full mismatch saturates after 8,192 points, 128 dwells at
       one point per hclk and the default ``RC_DWELL``, not 256.
     - low
     - Restated as 256 dwells for lane points and 128 for host points.
     - Derivative bench: 16-bit saturation at its exact count
