Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who read only the requirements and
the plan. They worked concrete cases through it, recomputed its budgets and reported only faults they could show with
a failing case. The plan was fixed for each finding in the first table. The changes that followed (rank read
resynchronization, write burst release, the port budget reference, the code resend, the slip tag mask and the map
clear state) were reviewed the same way, and the second table holds that result.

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
