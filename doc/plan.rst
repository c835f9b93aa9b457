MDB core plan
=============

The MDB core is the digital part of an MRDIMM data buffer. It carries one host byte at 8,500 MT/s to and from two
pseudo-ranks at 4,250 MT/s, and it measures the data eye of each DQ while that traffic runs. The host-side and
DRAM-side PHYs stay outside the core. They hand us 8-UI words per DQ together with shadow samples taken at a
programmable offset and Vref step. We compare the shadow samples with the main samples to fill pass maps and to keep
the main delay codes centred in the eye. The target is ASAP7 at a 1.0625 GHz host clock, with about 98,000 placed
instances and six SRAMs. From release 1.3 it is laid out and signed off at the product's next grade, 9,600 MT/s
with a 1.2 GHz host clock, under the same limits (see Speed grade of 9,600 MT/s).

The core has two levels. The top, ``mdb_core``, holds the host interface, the rank mux, the host comparator, the six
pass maps, the recentering controller, the register port and the loopback and training pipeline. The lane,
``mdb_lane``, is a hardened partition placed four times (``u_lane0`` to ``u_lane3``), and each lane serves one
DRAM-side nibble. Rank 0 is lanes 0 and 1 and rank 1 is lanes 2 and 3. The even lane of a rank carries host DQ 0 to 3
and the odd lane DQ 4 to 7.

A host word is 64 bits per hclk. A lane word is 32 bits per rclk, at half the host rate, so one rank carries one host
word per rclk. The rank mux alternates the ranks to use every hclk in both directions, with no bubble at a rank
switch. Ports, registers and their cycle-level behaviour are specified in *MDB core interface*, and we do not repeat
them here.

Levels and units
----------------

.. list-table:: Lane units (``mdb_lane``)
   :header-rows: 1
   :widths: 16 12 72

   * - Unit
     - Clock
     - Job
   * - ``lane_rx``
     - rclk
     - PHY capture register, per-DQ read bit-slip of 0 to 7 UI applied alike to main and shadow samples, point tag of
       each word
   * - ``lane_rd_fifo``
     - rclk to hclk
     - Read retiming FIFO, 8 entries of 72 bits (32 main, 32 shadow, 8-bit tag)
   * - ``lane_cmp``
     - hclk
     - Main XOR shadow of each popped word, 32 saturating mismatch counters (4 DQ by 8 UI), two map points per word
   * - ``lane_wr_fifo``
     - hclk to rclk
     - Write retiming FIFO, ``FIFO_DEPTH`` entries of 32 bits and a 6-bit slot stamp, with the write schedule
   * - ``lane_tx``
     - rclk
     - Per-DQ write bit-slip and PHY output register
   * - ``lane_regs``
     - hclk, rclk
     - Lane registers on the ``cfg_`` bus, status, DRAM-side code crossing

.. list-table:: Top units (``mdb_core``)
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Clock
     - Job
   * - ``host_if``
     - hclk
     - Host input and output registers, host-side code outputs
   * - ``rank_mux``
     - hclk
     - Write credits, steering of write words to a rank's two lanes, pops of a rank's two lanes, rank read state
   * - ``host_cmp``
     - hclk
     - Host write data against host shadow samples, 64 mismatch counters (8 DQ by 8 UI), points for maps 4 and 5
   * - ``map_acc`` (six)
     - hclk
     - Read, forward, add and write back one map point per hclk per map; from release 1.1 a saturation flag taken at
       the RAM write port, outside the accumulate loop
   * - ``recenter``
     - hclk
     - Host-side and DRAM-side sweep sequencers, pass record, main code steps
   * - ``ahb_slave``
     - fclk
     - AHB-Lite 32-bit slave
   * - ``reg_bridge``
     - fclk, hclk
     - Request and acknowledge crossing to the hclk register bus, which reaches the top registers, the maps and each
       lane's ``cfg_`` port
   * - ``lbt_pipe``
     - hclk
     - 144-bit loopback and training bus, two stages

SRAMs, clock gates, synchronizers and reset synchronizers sit behind the wrappers ``map_ram``, ``clock_gate``,
``sync_2ff`` and ``reset_sync``. The clock gate is an ICGx1 whose test enable is ``scan_en``.

FIFO pointers use a code that changes one bit per step at any even depth, the middle 2 x DEPTH codes of a reflected
Gray sequence. A plain Gray count fails at a depth that is not a power of two, because its wrap changes several bits
(Gray 47 to Gray 0 changes three), and the synchronizer can then capture a false pointer. A bench assertion checks
every pointer update.

The specification estimated 21,000 cells per lane and 14,000 at the top. Counting registers first, and then the
trial synthesis with the write FIFO at 24 entries, gave the planned sizes below, which replace the estimates.

.. list-table:: Planned sizes by unit, from the trial synthesis at write FIFO depth 24
   :header-rows: 1

   * - Level and unit
     - Cells
     - Flops
   * - ``mdb_lane``: ``lane_cmp``
     - 2,989
     - 632
   * - ``mdb_lane``: ``lane_rd_fifo``, ``lane_wr_fifo``
     - 1,160 and 1,145
     - 704 and 866
   * - ``mdb_lane``: ``lane_regs``, ``lane_rx``, ``lane_tx``
     - 1,171, 991 and 651
     - 328, 258 and 66
   * - ``mdb_lane``: reset synchronizers and port logic
     - 311
     - 10
   * - ``mdb_lane``, planned
     - 8,500
     - 2,864
   * - ``mdb_core``: ``host_cmp``
     - 5,607
     - 1,195
   * - ``mdb_core``: ``recenter``
     - 4,236
     - 1,094
   * - ``mdb_core``: ``core_regs``
     - 3,108
     - 724
   * - ``mdb_core``: six ``map_acc`` without RAMs
     - 5,440
     - 1,392
   * - ``mdb_core``: ``rank_mux``, ``lbt_pipe``, ``reg_bridge``, ``host_if``, ``ahb_slave``
     - 2,110
     - 1,081
   * - ``mdb_core``: reset synchronizer and port logic
     - 1,344
     - 86
   * - ``mdb_core`` without lanes, planned
     - 22,500
     - 5,572

The lane falls short of its estimate because its units hold about 2,900 flops, most of them in the two FIFOs and the
32 counters, and little logic around them. The estimate of 21,000 would need more than twice that. The top exceeds
its estimate because it holds more flops than a lane, 5,572, and more logic per flop: the host comparator keeps 64
counters with an 8-bit point tag path, the recentering controller two sequencers with their code registers, and the
register file every top register, the map access path and the lane register bus. We add and remove no logic to move
a count. ``FIFO_DEPTH`` was set once after the first synthesis, within 8 to 24, weighing lane area against the drift
margin of the write path. The first synthesis gave 7,880 cells at depth 16 and 8,411 at depth 24, so no depth brings
the lane near the first estimate, and we set 24, which absorbs the most drift. It is a default in the RTL, not an
override at instantiation. The sign-off command's size ceilings are twice the planned sizes, 17,000 and 45,000
cells.

The change of the write schedule after the RTL freeze (see Write path) adds a slot stamp to each write FIFO entry,
the slot counts and the late flag: the write FIFO grows from 1,159 to 1,428 cells and from 866 to 1,047 flops, and
the lane synthesizes to 8,294 cells and 3,051 flops.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Enters
     - Clocks
   * - ``hclk``
     - 941.18 ps (833.33 ps at 9,600 MT/s)
     - north edge, north of centre
     - top datapath, maps, register file, lane FIFO host sides, lane comparators
   * - ``rclk0`` to ``rclk3``
     - 1882.35 ps (1666.66 ps at 9,600 MT/s)
     - south edge, under lane K
     - lane capture and bit-slip, FIFO DRAM sides, PHY output registers
   * - ``fclk``
     - 4.0 ns
     - west edge
     - AHB-Lite slave, fclk side of the register bridge

- All clocks are treated as asynchronous to each other. rclk is mesochronous to hclk, but it is not timed
  against it.
- Each crossing goes through a synchronizer wrapper or a FIFO. In the constraints a crossing is bounded by
  ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` between the named endpoints. We use no clock
  groups, because they would remove the bound.
- The modes are ``func`` and ``shift``. In ``shift`` all clocks run at 10 ns and ``scan_en`` and ``scan_mode`` are 1
  by case analysis. In ``func`` both are 0.
- There is one active-low reset per domain. ``hrst_n`` and ``rrst0_n`` to ``rrst3_n`` come from the PHYs. They are
  asserted asynchronously and released through a reset synchronizer in each level that uses them. ``ahb_hresetn`` is
  the fabric's HRESETn, released on an ``fclk`` edge, so it is timed as an AHB input and needs no synchronizer.
- Datapath flops take a synchronous reset, because the ASAP7 scan flops have no reset pin. In ``scan_mode`` the reset
  synchronizers are bypassed.
- A FIFO is held empty while either of its domains is in reset. Each side sees the other side's reset through a
  synchronizer and releases its pointer only when both are out.
- Configuration registers live in the hclk domain. The bridge handshake restarts only when both the fclk and the hclk
  domain are out of reset.

What a reset of one domain alone does is given under Special cases.

Speed grade of 9,600 MT/s
~~~~~~~~~~~~~~~~~~~~~~~~~

The next grade of the product carries one host byte at 9,600 MT/s and two pseudo-ranks at 4,800 MT/s. It has the
function of 8,500 MT/s at every port and register and the same PHYs, so only the periods change. The specification's
limits stay those of 8,500 MT/s, whose periods are the longest allowed, and a layout timed at 9,600 MT/s is held to
every one of them as well. The constraints take the periods from a grade file, ``constraints/grade_9600.sdc`` unless
``grade_8500.sdc`` is read ahead of them, and each bound that they derive from the hclk period follows.

.. list-table:: Clocks and derived bounds by grade
   :header-rows: 1

   * - Item
     - 8,500 MT/s
     - 9,600 MT/s
   * - hclk
     - 1.0625 GHz, 941.18 ps
     - 1.2 GHz, 833.33 ps
   * - ``rclk0`` to ``rclk3`` (lane ``rclk``)
     - 531.25 MHz, 1882.35 ps
     - 600 MHz, 1666.66 ps
   * - fclk, scan shift
     - 4 ns, 10 ns
     - unchanged
   * - Uncertainty and port budgets
     - as in Budgets
     - unchanged, in ps
   * - Crossing and reset bounds
     - 941.18 ps
     - 833.33 ps
   * - Scan ports of the top in ``func``, 20% of their clock
     - 188.2 ps on hclk, 376.5 ps on rclk
     - 166.7 ps, 333.3 ps
   * - Lane boundary, each side's share after the setup uncertainty and a reserve of 67 ps
     - 422.1 ps (455.6 ps before release 1.3)
     - 368.2 ps
   * - Port registers around the mean leaf arrival, 5% of the period
     - 47.1 ps
     - 41.7 ps

The release latency stays 11 to 14 hclk, which is 9.2 to 11.7 ns at 9,600 MT/s. The write FIFO absorbs the same
drift in rclk cycles, so at depth 24 and ``W`` = 4 it takes 3 rclk (5.0 ns) early and about 14 rclk (23 ns) late.

Release 1.2's layouts, timed with the new clocks alone, already meet the grade with little to spare
(``runs/speed_grade.rst``). Sign-off reads +6.9 ps of setup at SS for the top and +72.9 ps for the lane, and flat
timing +5.7 ps. Hold does not depend on the period. No group misses, and none needs the RTL, so the RTL stays that of
release 1.2 and the grade is a layout job. Map loop figures rest on the register file's typical-only view with its
10% derate and are estimates.

.. list-table:: Setup budgets at SS, 9,600 MT/s
   :header-rows: 1

   * - Path
     - Budget
     - Release 1.2's layout at 833.33 ps
   * - Map loop: 833 ps less 30 ps of uncertainty, 240 ps of RAM access and a 70 ps allowance for setup and OCV,
       plus the RAM offset of at least 100 ps
     - about 593 ps for the forwarding mux and the adds (about 700 ps at 8,500 MT/s)
     - +16.5 ps from the RAM data, +11.9 ps from ``use_acc`` (estimates)
   * - Map status and clear into ``u_core_regs.status``, and the host comparator's counters: register to register
     - 833 ps less 30 ps, setup and OCV, about 740 ps
     - +8.1 ps and +11.1 ps; the top's worst at sign-off (+6.9 ps) and flat (+5.7 ps) lie here
   * - ``lbt_in`` to the first stage: 833 ps less 30 ps and the 470 ps budget, less about 60 ps by which the 5%
       derates part the reference and capture clock paths, and the register's setup
     - about 240 ps for the port buffer, the wire and any delay cells
     - +14.0 ps, with 133 ps of delay cells on the worst bit
   * - Host inputs and outputs: 833 ps less 30 ps, the 330 ps budget and the same derates, less the register's
       setup on inputs and its clock to output on outputs
     - about 380 ps in, 327 ps out
     - +26.3 ps (``host_dly_code`` outputs)
   * - Lane boundary: each side's share (table above and below)
     - 368.2 ps
     - +16.5 ps (lane outputs into ``lane_point_counts``), lane ports +163.5 ps in the lane at 401.7 ps a side
   * - Lane rclk side: 1666.66 ps less 50 ps
     - about 1,600 ps
     - +500.9 ps

The map loop closes as long as the register file's access at SS stays under about 256 ps, or 266 ps with the offset
at 118 ps. A register file that slowed from its typical view like the kit's buffers (about 1.38 times) would miss by
some 44 ps at 9,600 MT/s and still meet 8,500 MT/s, so the loop is the first place to look if a characterized view
comes.

The plan for the grade is as follows.

- The top is laid out again from release 1.2's RTL with the new constraints, so every setup repair aims at 833.33 ps
  with the same margin of 10 ps. The floorplan, the grid, the trees and the skew schedule stay as they are: the RAM
  offset of 100 to 120 ps early at SS and no other offset. Port registers get none.
- The hold plan of release 1.2 stays. Its setup cost on the port inputs is counted in the budgets above. A delay
  cell costs 2.5 to 2.9 times its FF delay at SS (HB1xp67 37 ps against 15 ps, HB4xp67 106 ps against 37 ps in release
  1.2's top), and with the 5% derates 2.7 to 3.2 times, so each picosecond of hold bought at FF on an input takes
  about 3 ps of setup at SS. Hold repair in the router takes no setup slack below zero. The capture clock is the only
  lever that gains at both corners: an input register on a leaf earlier than the mean needs fewer delay cells at FF
  and loses less setup at SS than the cells would cost, and a later leaf costs setup twice over. The skew schedule
  report gives the port registers' arrivals against the mean and their worst port slacks at SS and FF. If a port
  input misses, its capture registers move to an earlier leaf inside the 41.7 ps window.
- The lane boundary keeps a reserve of 67 ps out of the period for the 5% derates on the clock paths that the top and
  the lane do not share (up to 60 ps where they share only the port) and for the lane registers' mean landing up to
  7.4 ps after the top's. Each side then takes (833.33 - 30 - 67) / 2 = 368.2 ps, so the lane's constraints put
  435.2 ps outside each boundary port (52.2% of the period) and the lane's bar is 51.5%.
- The lane keeps the layout of releases 1.1 and 1.2. It meets the grade (+72.9 ps of setup at SS), and three
  layouts made again at 9,600 MT/s drew 3.19 to 3.21 mW in the workload against its goal of 3.152 mW, where release
  1.2's lane draws 3.147 mW (``runs/speed_grade.rst``). Its synthesis and layout stages read the constraints that it
  was laid out with (``constraints/mdb_lane.layout.sdc``, 8,500 MT/s), which rebuild its final DEF byte for byte.
  Sign-off, the timing views and the hand-off read its constraints at the grade, one corner a session for the
  views. The views do not depend on the period: written at 9,600 MT/s they equal release 1.2's.
- The router's repair at the global route buffers for slew, capacitance and fanout only. Its cures against
  crosstalk on nets into and over the lanes and RAMs and on long wires answered no limit of the specification (see
  ``runs/speed_grade.rst``, Repair at the global route) and are turned off.
- Cell area may grow to release 1.1's 4,838.3 um2 at the top and to 1,934.3 um2 in the lane. Workload power may rise
  with the clock, to 100.85 mW at the top and 3.152 mW in the lane (release 1.2's figures times 1.2/1.0625). The
  static drop is held to the same 1.5% per level at the higher power.
- If a group misses after the layout, the means in order are: for a register-to-register path, placement of the
  group's registers by their pins and loads, sizing and threshold voltage, the RAM offset moved within 100 to 118 ps
  at SS as the top measures it (flat timing reads it about 1.5 ps larger), and only then RTL inside a unit where the
  path shows logic depth, keeping every cycle that the bench checks. For a hold-bound port input, sizing, threshold
  voltage and shorter wires cost more hold than they gain setup, so the lever is the leaf of the capture register
  inside the window. A port budget, an uncertainty, a minimum of 0, the outline, the pin sides and the lanes' order
  do not move, and no false or multicycle path is added.

Read path
---------

Each lane captures one PHY word per rclk, applies the read bit-slip, tags the word and writes it into its read FIFO.
The host releases words with ``host_rd_req`` and ``host_rd_rank``, and each request pops one word from both lanes of the
rank. A lane returns ``rd_valid`` with ``rd_data``, and ``host_rd_valid`` is the AND of the two.

.. list-table:: Read latency at the least FIFO occupancy
   :header-rows: 1

   * - Stage
     - hclk
   * - Capture register to bit-slip register (one rclk)
     - 2
   * - Bit-slip register to FIFO write and pointer update (one rclk)
     - 2
   * - Write pointer synchronizer, two flops and the rclk to hclk phase
     - 3
   * - FIFO read and lane output register
     - 1
   * - Top boundary register
     - 1
   * - Rank mux register
     - 1
   * - Host output register
     - 1
   * - Total, capture edge to the end of the ``host_rd_valid`` cycle
     - 11

The first three stages take 7 hclk to make a word visible to the hclk side. A request needs 3 hclk to reach the FIFO
read (host input register, pop register at the top, lane input register) and the last four stages to reach
``host_rd_data``. A request in the fourth hclk cycle after the capture edge is therefore the earliest that finds the
word in both lanes, and its data leave at 11 hclk.

The host programs a release latency R between 11 and 14 hclk, counted from the capture edge to the end of the
``host_rd_valid`` cycle. The lower bound is the structure above. The upper bound is the specification's limit of
14 hclk, which is why the FIFO and the rank mux cannot take another stage. Whatever R adds above 11 is margin for late
drift, because a word that arrives up to R - 11 hclk later than the host expects is still found. A later word gives an
invalid slot, and the lane that was popped while empty owes the pop and discards its next word, so both lanes of the
rank stay on the same word.

The read FIFO depth follows from R. A word is written about 4 hclk after its capture edge and, at R = 14, read in the
tenth cycle, so it stays at most 7 hclk in the FIFO. A lane receives one word per 2 hclk, so at most four entries are
in use. We make the FIFO 8 deep to leave room for the read pointer synchronizer and an early word. More depth could
not be used. ``LANE_STATUS.rd_peak`` reports the largest occupancy seen, and the workload run checks it.

The same depth bounds how far one lane of a rank may run ahead of the other on reads. A lane that captures each word
D rclk before its partner holds D more words, since the pops follow the later lane. With up to four words in use at
R = 14 and about two more that the rclk side still counts until the read pointer returns through its synchronizer,
D may be at most 2 rclk. A larger lead overflows the early lane's FIFO, which puts the rank into resynchronizing;
the bench saw that at a lead of 6 rclk.

Write path
----------

A host write word goes to both lanes of its rank or to neither. The top keeps a credit count for each lane, taken
from ``wr_space`` less the pushes that ``wr_space`` does not show yet, and it pushes only when both lanes are ready and
have credit. Otherwise the word is dropped whole and counted. There is no back-pressure towards the host PHY.

Each word leaves the lane on a schedule fixed by its push cycle, at the later of its due cycle and the cycle after the
word before it, so the DRAM-side PHY sees the same write latency for every word that waits behind no other, and the
same offset between the two lanes of a rank, between resets. The hclk side counts write slots of two hclk cycles, marked by
``wr_phase`` from the top, and stamps each word with the slot of its push. The stamp travels with the word in its
FIFO entry. The rclk side keeps a slot count that follows the hclk side's count through a Gray-coded synchronizer
until, after link reset, it sees the count step by exactly one, and from then on advances by one per rclk. Waiting for
a step keeps the rclk count from starting on a value that the hclk side held through its reset, which would put it one
slot ahead or behind. The synchronizer takes the link reset, which begins with an hclk reset, before that reset clears
the hclk count, and ends two rclk edges after it, so the jump of the count to 0 never reaches the rclk side as a
step. The rclk side sends the word at the FIFO head once its own count reaches the stamp plus
``LANE_TIMING.wr_latency`` (``W``, 4 by default), one word per rclk at most. Both counts are 6 bits, and a word is due
while ``(R - S - W) mod 64 < 32``, which no word in the FIFO can alias: a word waits at most ``FIFO_DEPTH + W + 3``
rclk.

The top drives ``wr_phase`` to all four lanes from its own hclk reset, so the lanes pair the same host cycles into
slots. Without the common pairing, two lanes whose rclk edges fall on different hclk phases would round an odd gap
between two words in opposite directions, and the offset between them would change from word to word. With it, the
two lanes of a rank stamp their words alike (their counts may differ by a constant when their reset synchronizers
release in different cycles, which each lane's own alignment removes), and they differ only by the synchronizer
phase ``d`` taken when each started its count. That difference is below one rclk (two if a synchronizer resolves
late), is fixed between resets, and moves only with drift, so write levelling can take it up. The levelling must be
trained again after any reset of a lane or of the hclk domain, since either can move ``d`` and the slot pairing.

.. list-table:: Write schedule in the lane, with slot ``S`` starting at hclk edge ``E``
   :header-rows: 1

   * - Event
     - Time after ``E``
   * - hclk side count becomes ``S`` (its Gray register changes)
     - 0
   * - rclk side synchronizer shows ``S``
     - ``d``, between 1 and 2 rclk, fixed at the alignment
   * - rclk side count shows ``S``
     - ``d`` + 1 rclk
   * - cycle in which a word of slot ``S`` is popped
     - ``d`` + (``W`` + 1) rclk
   * - rclk edge that starts its ``dq_wr_valid`` cycle
     - ``d`` + (``W`` + 2) rclk
   * - latest write pointer change of a word of slot ``S`` (second cycle of the slot)
     - 1 rclk
   * - latest time the rclk side sees that word, at zero drift
     - ``d`` + 1 rclk, one rclk more on a late resolution

Drift moves the rclk edges against hclk after the alignment. Early drift (rclk edges earlier) brings the send time
towards the time the word is seen, and the table leaves ``W`` rclk between them, ``W - 1`` after a late resolution.
A word that is not yet seen when its cycle comes is sent late and sets ``LANE_STATUS.wr_late``. Late drift delays the
send and keeps words longer in the FIFO. The hclk side counts a word as used from its push until the read pointer
returns through its synchronizer, about ``W + 6`` rclk at a steady rate of one word per rclk, so early pushes from the
host are dropped once the late drift passes ``FIFO_DEPTH - W - 6`` rclk. A host burst that writes one rank on
consecutive hclk cycles takes one more entry per two words.

.. list-table:: Phase drift since the lane left reset that the write path absorbs
   :header-rows: 1

   * - ``FIFO_DEPTH``, ``W``
     - rclk early
     - rclk late, about
   * - 8, 1
     - none
     - 1 rclk (1.9 ns)
   * - 16, 4
     - 3 rclk (5.6 ns)
     - 6 rclk (11 ns)
   * - 24 (chosen), 4
     - 3 rclk (5.6 ns)
     - 14 rclk (26 ns)
   * - 24, 8
     - 7 rclk (13 ns)
     - 10 rclk (19 ns)

At depth 8 a word occupies up to ``W + 6.5`` entries as the hclk side counts them, so the line rate of one word per
rclk needs ``W`` = 1, which leaves no margin for early drift or a late synchronizer resolution. A depth-8 build
therefore carries the line rate only with words sometimes late, and it drops words of host bursts that write one
rank on consecutive hclk cycles, which need one more entry per two words. Depth 24 stays the chosen one.

The drift absorbed is the total phase movement of the strobe since the lane left reset, not a movement per burst,
because the schedule is deterministic. rclk is mesochronous, so a sustained frequency offset is outside the design:
it would exhaust either margin and is seen as ``wr_late`` or as dropped writes. The bench moves each rclk by a bounded
phase wander and checks the latency of every word of both lanes of a rank (run ``write_latency``).

Inside a lane the write bit-slip moves each DQ by 0 to 7 UI. The slip acts on the stream of one word per rclk, in
which a cycle without a word carries zero, so the UIs of a burst's last word that pass the word end leave in the next
cycle. That cycle is sent with ``dq_wr_valid`` = 1 whenever a DQ has a non-zero slip, which makes a burst one word
longer. The read side mirrors it: the capture register takes the PHY's samples in every cycle, and the first aligned
word of a burst takes its low UIs from the cycle before the valid window, which the PHY must fill with the UIs that
precede the burst on the wire.

Comparison and maps
-------------------

Each word popped with ``rd_valid`` = 1 forms main XOR shadow of its aligned word in ``lane_cmp``. Each set bit counts
into one of the 32 lane counters. The word also gives two map points on consecutive hclk, UI 0 to 3 and then UI 4 to 7,
each carrying the word's tag and a per-DQ count of mismatching UIs (0 to 4). A lane is popped once per two hclk on
average, so two points per word give each lane map one point per hclk. A two-word buffer takes back-to-back pops.

``host_cmp`` compares each host write word with ``host_wr_shadow``, counts into 64 host counters and gives one point
per word to map 4 (DQ 0 to 3) and map 5 (DQ 4 to 7), with per-DQ counts of 0 to 8. Its tag is the host point in force
``HOST_TIMING.phy_latency`` cycles earlier.

The rclk side tags each captured word with the shadow code and Vref step that stood on its code ports
``LANE_TIMING.phy_latency`` rclk earlier, and the tag travels through the FIFO with the word. A map point is therefore
exact whatever the crossing delay.

Map layout
~~~~~~~~~~

Each map is one ``fakeregfile_128x64`` with one read and one write port, a 218 ps access and a typical view only. A map
holds 256 points, 8 Vref steps by 32 shadow codes, and each point is four 8-bit per-DQ counts. Two points share a
64-bit word. The word address is ``{vref, shadow[4:1]}``, ``shadow[0]`` picks the 32-bit half, and the write mask
covers that half only. Maps 0 to 3 belong to lanes 0 to 3, map 4 to host DQ 0 to 3 and map 5 to host DQ 4 to 7.

Accumulate pipeline
~~~~~~~~~~~~~~~~~~~

Both RAM ports run on hclk. One point enters per hclk, and points to one word in consecutive cycles all count.

.. list-table:: Pipeline of one point, request t
   :header-rows: 1

   * - Cycle
     - Step
   * - t
     - The request (point, four counts, valid) stands in the request register. Its word address is compared with those
       of requests t - 1 and t - 2, and the results are registered.
   * - End of t
     - The RAM read port samples the word address.
   * - t + 1
     - Read data arrive. The forwarding mux picks the accumulator if request t - 1 hit the same word, else the
       write-back register if request t - 2 did, else the RAM. Four saturating 8-bit adds change the addressed half and
       the other half passes through.
   * - End of t + 1
     - The accumulator loads the 64-bit word.
   * - t + 2
     - The accumulator drives the write port, and the RAM is written at the end of the cycle. The write-back register
       takes a copy of the same word.

Request t - 1 has not been written when request t reads, and the write of request t - 2 falls on the same edge as the
read of request t, where the RAM returns the old word. Hence the two forwarding sources. The accumulator and the
write-back register hold the whole 64-bit word, so a point that follows its neighbour in the same word sees the
neighbour's half with its latest count. Registering the address compares a cycle early keeps them out of the loop from
RAM data through the mux and adds to the accumulator, which is the critical path of the top.

While a map's run bit is 0 its points are discarded. Clearing the run bit lets the points already accepted, at most
three, finish. A clear writes zeros through the write port, one word per hclk. Counts saturate at 255, and at the
default dwell a point at full mismatch saturates within one dwell. The maps therefore show where the eye closes but
not how far. The recentering decision uses its pass record and is not affected.

Recentering controller
----------------------

The host side and the DRAM side have independent sequencers with the same rules, given in *MDB core interface*
(Recentering controller). In short:

- While a side is enabled it owns that side's code registers. A register write to them gets ERROR.
- A sweep visits the 256 points, Vref outer and shadow code inner, and holds each for ``RC_DWELL`` hclk. A sweep takes
  256 x ``RC_DWELL`` + 74 hclk on the host side and + 82 hclk on the DRAM side, about 15.5 us at the default dwell.
- For the row ``RC_CTRL.eval_vref`` it records per DQ and shadow code whether tagged words were seen and whether any
  mismatched.
- At the end of a sweep each DQ's main delay code moves one step towards the centre of its passing shadow codes. A DQ
  with no passing code keeps its code. One sweep moves a code by one step at most.
- The controller never starts, stops, reads or clears a map. Maps stay under software control.

DRAM-side code crossing
-----------------------

DRAM-side codes reach a lane on ``code_dly``, ``code_shadow`` and ``code_vref`` with ``code_req``. The hclk side of
``lane_regs`` keeps the latest requested codes. A request is sent when none is in flight, and the lane holds the codes
stable until ``code_ack`` returns from the rclk side. A change that arrives meanwhile is merged into the held codes and
sent when the acknowledge returns. The rclk side moves all its code outputs together, so the PHY does not see half of a
change. The sent codes have no reset and are not loaded while either domain is in reset, because the rclk side may
still load a send that was in flight when the reset started. The resend after the reset loads them from the held
codes. The top shows the pending state of each lane in ``RANK_STATE``.

Special cases
-------------

Rank read resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Owed pops keep a rank aligned through ordinary underflow, but they cannot repair a lane that lost words while the
other lane of its rank kept them. A lane therefore raises ``rd_error`` when its rclk domain was reset, when its read
FIFO overflowed, or while it is not ready. The rank then enters resynchronizing:

- The top stops popping the rank and drives ``rd_flush`` to both its lanes, which discard each word that reaches the
  FIFO head and clear their owed pops.
- Requests to the rank return ``host_rd_valid`` = 0 and count as underflow.
- The rank returns to aligned after both lanes show ``rd_idle`` for 8 consecutive hclk, and ``STATUS`` records the
  resynchronization.

The two lanes of a rank receive one DRAM word on their respective rclk edges, less than one rclk apart, and their write
pointer synchronizers add up to one hclk more. Their arrival of one word thus differs by about 3 hclk at most. An idle
window of 8 hclk in both lanes is longer than that, so no word can be discarded in one lane and kept in the other. A
read burst still arriving keeps the rank resynchronizing, and the host must leave the gap in its read traffic that
*MDB core interface* requires (Rank read state).

Resets of one clock domain
~~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. The port-level rules and the cycles are in
*MDB core interface* (Resets of one domain, Ready, AHB responses). The tables below add what happens inside.

.. list-table:: ``hrst_n`` alone
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - While in reset
     - After the reset ends
   * - Host write port
     - Not taken
     - Taken from the first cycle, but dropped and counted until both lanes of the rank are ready
   * - Host read port
     - Not taken, ``host_rd_valid`` = 0
     - Taken from the first cycle, invalid and counted until the rank has resynchronized
   * - ``lbt_`` bus
     - Both stages zero
     - ``lbt_in`` taken from the first cycle, so ``lbt_out`` follows two cycles later
   * - AHB port
     - Two-cycle ERROR, a waiting transfer included
     - The fclk side sees the release through a two-flop reset synchronizer, two to three fclk cycles after ``hrst_n``
       rises and always after the hclk domain is out. A transfer whose address phase is sampled at the fourth
       ``fclk`` edge after ``hrst_n`` rises or later is served. One sampled at the third edge may get either answer.
   * - Lane FIFOs, all lanes
     - Held empty, so the rclk sides send no write words and discard read words
     - Released when the lane is ready
   * - Maps
     - RAM contents kept, run bits 0, points in the pipeline lost but the one whose write falls in the cycle of the
       reset. A clear in progress stops part way, so that map must be cleared again.
     - Stopped until software sets a run bit
   * - Codes
     - Registers take reset values, host code outputs show them at once
     - Lanes resend their held codes, now reset values, to the DRAM-side PHY
   * - Counters and status
     - Host and lane counters, ``RD_UNDERFLOWS``, ``WR_DROPS``, ``RC_SWEEPS``, ``STATUS`` and ``LANE_STATUS`` cleared,
       recentering off
     - Count from the first cycle

.. list-table:: ``rrstK_n`` alone
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - While in reset
     - After the reset ends
   * - ``dramK_`` read input
     - Ignored
     - Captured from the first rclk cycle, and the slip history starts afresh. Words are discarded until the lane is
       ready.
   * - ``dramK_`` write output
     - ``dramK_wr_valid`` = 0, the lane's held write words are lost
     - Bursts resume with words pushed after the lane is ready
   * - ``dramK_`` code outputs
     - Reset values
     - The held codes are resent, after which the PHY again has the trained codes
   * - Rank of lane K
     - Resynchronizing, and its writes are dropped and counted. Words already written to the other lane still leave,
       so the DRAM receives only that nibble of them.
     - Aligned after the flush window once lane K is ready
   * - Lane K hclk side
     - Registers and counters are kept. ``LANE_STATUS.rclk_reset_seen`` is set.
     - No change
   * - Other lanes, maps, recentering
     - Go on. Map K and the DRAM-side record receive no points from lane K.
     - No change

.. list-table:: ``ahb_hresetn`` alone
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - While in reset
     - After the reset ends
   * - AHB port
     - Slave idle, ``ahb_hreadyout`` = 1. A transfer crossing to hclk ends, and a write that had reached the hclk side
       takes effect.
     - Served from the first fclk cycle
   * - ``ahb_irq``
     - 0
     - Follows ``STATUS`` again two fclk cycles later
   * - hclk and rclk domains
     - Go on, maps, codes and recentering included
     - No change

Code resend after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

An rclk reset returns the lane's code outputs to their reset values while the registers still hold the trained codes.
To close that gap the lane resends its held codes once, without a request, when either of its domains leaves reset.
After an hclk reset these are reset values, after an rclk reset the last requested ones. The lane stays not ready until
the acknowledge has returned and the ready delay of *MDB core interface* (Ready) has passed. That delay covers the
PHY latency of ``LANE_TIMING.phy_latency`` rclk and the return of the acknowledge, so no word captured under the reset
codes is accepted. While not ready, writes to the rank are dropped and the rank stays resynchronizing.

Bit-slip across a point change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read slip of ``s`` UI builds the aligned word from the first ``8 - s`` UIs of capture n and the last ``s`` UIs of
capture n - 1, and the word carries the tag of capture n. When a sweep changes the point between the two captures, the
shadow bits from capture n - 1 were sampled at the old setting. The lane therefore replaces a shadow bit from capture
n - 1 by its main bit when the tags of the two captures differ, so that bit does not count as a mismatch. The cost is
that the first word of each point compares only ``8 - s`` UIs per DQ, a slight bias towards pass at one word per
point.

Map clear
~~~~~~~~~

A map is busy while it clears. A run-bit write, a read and a second clear of that map get ERROR until the last zero is
written, and points to it are discarded. ``MAP_STATUS`` shows the clearing state separately from busy, so software can
poll for the end of a clear. The recentering controller does not touch the maps, so it cannot meet a clear.

Floorplan
---------

- The die is a rectangle about 2.2:1, wider than tall. Lanes 0 to 3 stand in a row along the south edge, west to east
  in PHY order, all R0, with 6 um channels (12 um at most).
- A full-width north strip holds ``host_if`` under the host pins in DQ order, ``rank_mux`` above the lanes' north
  edges, ``host_cmp``, ``recenter`` and the first ``lbt_`` stage. ``ahb_slave`` and ``reg_bridge`` sit at its west end
  beside the AHB pins.
- A west block, from the north strip to the south edge, holds the six RAMs in three columns of two. The west column is
  MY and the middle one R0, so their pin edges face a shared column of ``map_acc`` logic 12.15 um wide. The east column
  is R0 and faces a second map column of 7.78 um. Two columns of three (105.1 um with gaps) do not fit the height.
- A 3 um south margin holds the top's port buffers and the second ``lbt_`` stage. ``lbt_out`` leaves under the
  channels.
- Lanes route on M1 to M5 only. The top routes over them on M6 and M7, and ``lbt_`` crosses the die on M7, so it takes
  no channel tracks.

The outline is solved from the first synthesis of both levels and frozen with the RTL. The free variables are the
north strip height, the lane aspect, the channel width and the RAM arrangement, either two columns of three RAMs
(100.8 um high) or RAMs two high (67.2 um). The outline must satisfy:

- lane footprint = lane cell area / 0.58
- die area - 4 x lane footprint = (top cell area + RAM area) / 0.52
- die height = strip height + lane height + 3 um, with the RAM stack no taller than lane height + 3 um
- die width = west block width + 4 x lane width + channels, about 2.2 x die height

.. list-table:: Floorplan sizes
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - RAM area
     - 6 x 8.36 um x 33.6 um
     - 1,685 um\ :sup:`2`
   * - Lane cell area
     - first synthesis
     - 1,406.1 um\ :sup:`2`, 1,614.2 um\ :sup:`2` after the scan swap
   * - Lane footprint, width and height
     - 58% utilization, aspect free
     - core 34.992 x 79.650 um (57.9%), die 35.856 x 80.730 um
   * - Top cell area
     - first synthesis
     - 3,148.4 um\ :sup:`2`, 3,554.5 um\ :sup:`2` after the scan swap
   * - Top area
     - 52% utilization, RAMs included
     - 10,065 um\ :sup:`2` (52.1% at the floorplan)
   * - North strip height
     - free
     - 15.12 um
   * - RAM arrangement and west block width
     - three high or two high
     - two high in three columns, 45.0 um
   * - Channel width
     - 6 um planned, 12 um at most
     - 6.048 um (14 lane origin steps of 0.432 um)
   * - Die width and height
     - about 2.2:1
     - 219.888 x 99.900 um, 2.20:1, 21,967 um\ :sup:`2`

Spare cells and metal revision
------------------------------

From release 1.4 on, a fix after tape-out must be made in the metal layers alone, so both levels carry spare cells
in their base layers and ``ID[7:0]`` is a metal revision byte.

Spare cells stand in groups. Each unit where a fix is most likely gets a full group at the centre of its cells:

- the register file and the AHB bridge, because register behaviour is what software finds wrong first;
- the control of each map (clearing, saturation flag and the valid stages), because the map rules changed twice after
  release 1.0;
- the recentering controller, whose step rules depend on measurements on silicon;
- the rank mux, whose scheduling meets the host's timing directly.

Further groups, with one cell of each kind, go one at a time to the cell farthest from every group until no cell is
farther than the reach from a group centre (25 um at the top, 14 um in the lane), and each then moves to the middle
of the cells it serves. A group whose middle falls on a macro is placed on the nearest free sites beside it.

.. list-table:: Cells of a group
   :header-rows: 1

   * - Kind
     - Full group
     - Other groups
   * - Inverters (``INVx2``, ``INVx4``)
     - 3 + 1 (the lane 2 + 1)
     - 1
   * - Buffers (``BUFx2``, ``BUFx4``)
     - 1 + 1
     - 1 + 0
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each (the lane 1)
     - 1 each
   * - ``AND2x2``, ``OR2x2``
     - 3 and 1 (the lane 2 and 1)
     - 1 each
   * - ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - 1 each
   * - Scan flop ``SDFHx1`` and flop with asynchronous reset ``DFFASRHQNx1``
     - 2 and 1 (the lane 1 and 1)
     - 1 each
   * - Delay cell ``HB4xp67``, the largest that hold repair uses
     - 2 (the lane 1)
     - 1
   * - Reset gate ``AND2x2`` of each spare scan flop (the top only)
     - 2
     - 1
   * - Tie-low and tie-high cells
     - one tie-low cell for every 16 tied inputs, one tie-high cell
     - the same

Logic spares are LVT, so that a fix on a timed path keeps up with the cells around it. The flops and the delay cell
are the RVT kinds that the design and hold repair use. Every input is tied to the group's tie cells, the flop's
asynchronous set high and all other inputs low, and every output is open. The top's spares are placed and fixed
after global placement, and the lane's go into the free sites of its routed layout with no lane cell moved, so the
lane keeps the layout of releases 1.2 and 1.3. Repair may not size or buffer a spare or its tie nets.

From release 1.5 on, the top's spare flops are wired for use, so that a fix in metal only connects short signal nets
near its group:

- Every spare flop hangs on hclk ahead of the clock tree, so the tree balances it as one of its registers.
- Every spare scan flop sits on one of the two hclk chains, stitched by location with the design's flops, and its
  scan enable pin is a load of the scan enable tree.
- Every spare scan flop takes its data from a reset gate of its own (``AND2x2``, named after the flop with
  ``_reset``), whose one input is the nearest net of the hclk synchronized reset and whose other input is tied low.
  A fix drives the free input with its next state, so the flop resets with the hclk domain as the design's
  registers do.
- Every spare flop with an asynchronous reset takes the hclk synchronized reset on its reset pin, with its set tied
  off.

The spares stage therefore runs ahead of the scan stitch at the top. The lane's spare flops keep their clock pins
tied low, because on hclk they would draw about 40 uW against the lane's 3 uW of room to its power goal. A fix in the
lane that needs a flop must connect its clock, reset and scan pins itself, which reroutes large nets of the lane.

Each bit of ``ID[7:0]`` is driven by one cell of a pair of tie cells (``metal_rev``), and the cell of the other value
stands beside it unconnected. Both are kept through synthesis and fixed side by side where the driving cell was
placed, so a new revision moves a wire from one cell of the pair to the other.

Clock tree and skew schedule
----------------------------

hclk enters north of centre. The top tree drives each lane's ``hclk`` pin, the RAM and accumulator cluster and the
top's registers. Each lane builds its hclk tree at its level, and the top balances all hclk sinks to a common
insertion of 595 ps at SS, so lane flops see 595 ps. The lane's abstract gives the delay from its ``hclk`` pin to
its flops, and the top drives that pin early by the same amount. rclkK enters under lane K and has its tree inside the
lane. fclk has a small tree in the north-west.

Skew on hclk across the hierarchy stays within 100 ps outside the scheduled offsets, and each offset is at most 120 ps.
Host bus and lane boundary registers get no offset. Hold at FF there is the known cost and is paid in hold buffers.

.. list-table:: Skew schedule (planned)
   :header-rows: 1

   * - Sinks
     - Offset at SS
     - Offset at FF
     - Path served
   * - RAM clock pins of the six maps (read and write)
     - 100 to 120 ps early
     - at least 30 ps early
     - Hold at the RAM inputs, which need 50 ps from a typical-only view, and setup of the map loop from RAM data to
       the accumulator

The offset is built by a shorter branch rather than by a fixed delay, so it shrinks with the corner, and at least
30 ps of it must remain at FF. Hold from the RAM outputs into the accumulator is checked at FF. Further offsets are
added only where a timing report shows the need, and the skew schedule report lists each with the path it serves.

Scan chains do not mix clock domains. Each lane has one hclk and one rclk chain on its ``scan_`` ports, and the top
has two hclk chains split by location and one fclk chain. Flops are swapped to scan flops after the floorplan, and the
chains are stitched by location after global placement.

Scan enable tree
~~~~~~~~~~~~~~~~

``scan_en`` reaches about 5,600 scan enable pins of the top, the lanes' ``scan_en`` pins included. The stitch builds
its tree level by level from the loads up. Each level splits its loads at the median of the longer side until every
cluster is within the level's load count and span (half the perimeter of its loads' box) and within the load that the
largest driver may take. Each cluster is driven from the centre of its box by the smallest buffer whose load bound
holds its estimated load, the pins from the timing views and the wire at 0.18 fF/um. The last buffer stands at the
port.

.. list-table:: Scan enable tree bounds
   :header-rows: 1

   * - Level
     - Loads at most
     - Span at most
   * - 0 (scan enable pins)
     - 24
     - 30 um
   * - 1
     - 12
     - 60 um
   * - 2
     - 8
     - 120 um
   * - 3, 4
     - 8
     - 240 um and 480 um

.. list-table:: Scan enable drivers
   :header-rows: 1

   * - Cell
     - Load at most
   * - ``BUFx4``
     - 30 fF
   * - ``BUFx8``
     - 60 fF
   * - ``BUFx12f``
     - 90 fF
   * - ``BUFx16f``
     - 130 fF

A driver at its bound gives about 120 ps at SS by the kit's tables, and the span bounds keep a net's own wire delay to
a few picoseconds, so the tree stays far inside the 320 ps limit without repair. The tree is kept from repair, and
nets from level 2 up are held to M6 and M7. The floorplan check holds the placed tree to these bounds, with 20 um of
span for the moves of legalization after the stitch.

The func and shift modes hold ``scan_en`` constant by case analysis. The flow's timer gives the output of a cell
whose input is held constant no slew, where sign-off's timer carries the slew through, so the top repairs slew,
capacitance and fanout with the case analysis of its constant inputs lifted.

Hold plan
~~~~~~~~~

Release 1.1 met hold at FF with 4,292 hold buffers, 7.60% of the top's cell area against the 8% limit. We read where
they sat and why from its final layout (``runs/hold_recovery.rst``). Most of the need is real and comes from the
port budgets, but the buffers paid for it about twice over.

- Host write inputs and ``lbt_in`` (1,498 buffers). The input delay counts from the reference register's early
  arrival, while the capture register is timed at its late arrival, and the two clock paths share only the hclk port.
  At FF the reference register sits some 12 ps under the mean of 321 ps, and the 5% derate puts its early arrival
  another 16 ps lower. A capture register's late arrival lies up to 35 ps over the mean, so an input sees 22 to
  51 ps of skew, 50 ps on average in release 1.1, against 17 to 26 ps of data path.
- DRAM inputs into the lanes (1,603 buffers). The top has no rclk register, so these inputs count from the rclk port.
  The lane captures them at its ``rclk`` pin, 21 ps behind the port buffer, and its timing view asks 44 ps of hold
  there for its own tree. With the 10 ps uncertainty and the late derate each of the 260 bits needs about 76 ps, of
  which its own path of 13 ps gives the first part.
- Scan inputs (664 buffers). Chains are stitched by location, so neighbours often sit on different leaves.
- The rest (527 buffers) sit on the lane outputs, the register file, the AHB side and scattered paths, most of them
  added at the global route.

The buffered endpoints ended some 30 ps over the margin on average. Each of three stages repaired to 10 ps on its
own estimate, and each added buffers of about 15 ps to endpoints that drifted below. The estimates themselves were
close. Between the placement estimate and the extracted route, 95% of the hold endpoints lost less than 1.4 ps and
99% less than 10 ps. Against the global-route estimate the figures were 2.6 ps and 12 ps.

For release 1.2 we pay each class at its cause as follows.

- Hold repair takes the kit's delay cells HB1xp67 to HB4xp67 and no other repair may. At FF and about 1 fF HB4xp67
  gives 38 ps in 0.102 um2, BUFx2 14 ps in 0.073 um2, so the delay per area is about twice as high. On the placed top
  of release 1.2 the same repair needed 98 um2 with them against 224 um2 without.
- The clock tree stage repairs hold to 4 ps, where the placement estimate is close to the route. The global route
  repairs only endpoints that it sees fail, since its estimate is the least exact. After detailed routing, endpoints
  under 5 ps are repaired to 6 ps. That covers the 0.1 ps between the flow's extraction and sign-off's, and the
  3.3 ps by which flat timing reads every hclk input worse than the top alone, because its mean arrival takes in the
  lane registers (318.7 ps against 322.0 ps at FF). No stage pads endpoints that already meet its margin.
- Port registers get no offset. The window of 47 ps around the mean holds at every corner and binds at SS, and an
  offset keeps about 59% of itself at FF (the RAM offset, 107 ps at SS and 63 ps at FF). With the registers' own
  spread of some 14 ps, an offset could give the inputs 19 to 28 ps at FF. It needs a branch of its own, and the
  port registers then share little clock path with the rank mux and host comparator registers that they feed. A
  trial tree for the 276 port registers reached them 164 ps below its root against 387 ps for the register tree, so
  hung at the schedule it would put about 180 ps of unshared path at FF on each side of those paths, and the 5%
  derates on it cost about 18 ps of hold there. The host input registers feed the 128 lane write data registers of
  the rank mux through one multiplexer, and those paths would take that cost and the offset itself, more than the
  inputs would save.
- The DRAM inputs keep their need, since the lane's layout and its timing view stay those of release 1.1. Their
  delay comes from the delay cells, about 0.2 um2 a bit, 52 um2 in all, inside the 5.0%.
- The RAM offset stays as it is, 100 to 120 ps early at SS. The leaf clustering stays at about 16 registers a leaf,
  which release 1.0 chose after routing at FF.

The top's hold buffers must stay at or under 5.0% of its cell area at FF from release 1.2 on, with hold positive at
every corner and mode and in flat timing, and setup positive at SS.

Measured schedule
~~~~~~~~~~~~~~~~~

The final top has one scheduled offset, the RAM clock pins. The figures below come from the skew schedule report of
the final top, the layout that run core-signoff-6 judged at commit ``797b0a1``. The report times the routed top with
its extracted parasitics at SS and FF and measures each offset against the mean insertion of the top registers.

.. list-table:: Skew schedule, final top
   :header-rows: 1

   * - Offset
     - Clock pins
     - Target
     - Measured at SS
     - Measured at FF
   * - RAM clock pins
     - ``rclk`` and ``wclk`` of ``u_map0`` to ``u_map5`` (12 pins)
     - 100 to 120 ps early at SS, at least 30 ps early at FF
     - 107.3 to 109.2 ps early
     - 63.4 to 65.1 ps early

.. list-table:: Paths served by the RAM offset
   :header-rows: 1

   * - Path
     - Corner
     - Worst slack
   * - Map loop setup, RAM read data to the accumulator
     - SS
     - 108.8 ps
   * - Hold at the RAM inputs
     - FF
     - 34.6 ps
   * - Hold from the RAM outputs
     - FF
     - 105.9 ps
   * - Setup at the RAM inputs
     - SS
     - 151.4 ps

The report gives hclk insertion at the clock pins, midway between early and late arrival. Lane registers are not
timed through the lane netlist here. Their range is the arrival at the lane's ``hclk`` pin plus the shortest and
longest insertion of the lane's timing view at the slew that the pin receives, so the report gives no count for them.

.. list-table:: hclk insertion, final top (ps)
   :header-rows: 1

   * - Sinks
     - Count
     - SS least
     - SS mean
     - SS most
     - FF least
     - FF mean
     - FF most
   * - Top registers
     - 5,484
     - 581.3
     - 595.7
     - 611.4
     - 312.3
     - 322.0
     - 340.0
   * - ``u_lane0`` hclk pin
     - 1
     - 444.6
     - 444.6
     - 444.6
     - 232.1
     - 232.1
     - 232.1
   * - ``u_lane0`` registers
     -
     - 587.4
     - 597.2
     - 607.0
     - 312.5
     - 318.1
     - 323.6
   * - ``u_lane1`` hclk pin
     - 1
     - 441.5
     - 441.5
     - 441.5
     - 228.9
     - 228.9
     - 228.9
   * - ``u_lane1`` registers
     -
     - 584.2
     - 594.0
     - 603.8
     - 309.3
     - 314.9
     - 320.4
   * - ``u_lane2`` hclk pin
     - 1
     - 441.5
     - 441.5
     - 441.5
     - 229.1
     - 229.1
     - 229.1
   * - ``u_lane2`` registers
     -
     - 584.1
     - 594.0
     - 603.8
     - 309.4
     - 315.0
     - 320.5
   * - ``u_lane3`` hclk pin
     - 1
     - 444.2
     - 444.2
     - 444.2
     - 231.7
     - 231.7
     - 231.7
   * - ``u_lane3`` registers
     -
     - 586.9
     - 596.7
     - 606.5
     - 312.1
     - 317.6
     - 323.2
   * - RAM clock pins
     - 12
     - 486.5
     - 487.6
     - 488.4
     - 256.9
     - 257.9
     - 258.7

Skew across the hierarchy outside the offset is the spread over the top and lane registers. The flat timing run
flat-4 measures the same spread on the same layouts with the lane netlists and parasitics in place of the view, over
13,420 hclk registers. At FF the view puts the earliest lane register 2.3 ps earlier than the netlist does.

.. list-table:: hclk skew outside the offset (ps)
   :header-rows: 1

   * - Corner
     - Skew schedule report
     - Flat timing, run flat-4
     - Limit
   * - SS
     - 30.1
     - 30.1
     - 100
   * - FF
     - 30.7
     - 28.4
     - 100

Run flat-4 also measures the RAM offset against the mean of every other hclk register, lane registers included, and
finds 105.8 to 107.7 ps early at SS and 59.9 to 61.6 ps at FF.

The ECO'd top of release 1.1 keeps the one offset and its tree; its six flag registers hang on existing leaves. Its
skew schedule report gives the figures below, and run flat-6 measures 30.8 ps of skew at SS and 29.3 ps at FF over
13,426 hclk registers, with the RAM offset 105.4 to 107.2 ps early at SS and 59.6 to 61.4 ps at FF.

.. list-table:: Skew schedule, ECO'd top of release 1.1
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - RAM clock pins early against the top registers
     - 107.0 to 108.9 ps
     - 63.2 to 65.0 ps
   * - Top registers, mean insertion
     - 596.0 ps (5,490 registers)
     - 322.2 ps
   * - Map loop setup, RAM read data to the accumulator
     - 109.5 ps
     -
   * - Hold at the RAM inputs and from the RAM outputs
     -
     - 35.2 ps and 105.2 ps
   * - Setup at the RAM inputs
     - 147.3 ps
     -

The top of release 1.2 is laid out again with the same schedule: the RAM offset and no other. Its lane branch hangs
behind one padding buffer, so the lane registers land within 8 ps of the top registers' mean at SS. Hold at the RAM
inputs now keeps only what the repair leaves, since no stage pads endpoints beyond its margin. The figures come from
the skew schedule report of the final top of release 1.2 in the release run release-4 at ``10fcfcc``. Flat timing in
the same run (flat-8) measures 29.6 ps of skew at SS and 29.4 ps at FF over 13,426 hclk registers, with the RAM
offset 109.1 to 111.0 ps early at SS and 59.3 to 61.2 ps at FF against the mean of every other hclk register.

.. list-table:: Skew schedule, top of release 1.2
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - RAM clock pins early against the top registers
     - 107.6 to 109.5 ps
     - 62.3 to 64.1 ps
   * - Top registers, mean insertion
     - 597.0 ps (5,490 registers)
     - 319.0 ps
   * - Lane registers, mean insertion by the lanes' views
     - 599.5 to 604.4 ps
     - 311.8 to 316.7 ps
   * - Map loop setup, RAM read data to the accumulator
     - 124.4 ps
     -
   * - Hold at the RAM inputs and from the RAM outputs
     -
     - 15.9 ps and 123.9 ps
   * - Setup at the RAM inputs
     - 170.7 ps
     -
   * - Skew across the hierarchy outside the offset
     - 30.3 ps
     - 31.7 ps

The top of release 1.3 is laid out again at 9,600 MT/s with the same schedule, on the lane of release 1.2. The figures
come from the skew schedule report of its final layout (run core-signoff-13, the layout of the release), which now
also gives the hclk port registers against the mean of the top registers.

.. list-table:: Skew schedule, top of release 1.3
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - RAM clock pins early against the top registers
     - 109.8 to 112.1 ps
     - 66.7 to 69.0 ps
   * - Top registers, mean insertion
     - 593.1 ps (5,490 registers)
     - 322.2 ps
   * - Lane registers, mean insertion by the lanes' views
     - 592.4 to 598.1 ps
     - 313.5 to 319.2 ps
   * - Map loop setup, RAM read data to the accumulator (833.33 ps)
     - 57.9 ps
     -
   * - Hold at the RAM inputs and from the RAM outputs
     -
     - 41.9 ps and 102.8 ps
   * - Setup at the RAM inputs (833.33 ps)
     - 76.8 ps
     -
   * - Skew across the hierarchy outside the offset
     - 26.3 ps
     - 32.3 ps

.. list-table:: hclk port registers of release 1.3 against the mean of the top registers (ps)
   :header-rows: 1

   * - Registers
     - Count
     - SS least, mean, most
     - FF least, mean, most
     - Worst setup at SS
     - Worst hold at FF
   * - Host inputs
     - 132
     - -10.3, -3.3, +0.5
     - -15.6, -7.1, +5.3
     - 157.6
     - 7.4
   * - ``lbt_in`` first stage
     - 144
     - -10.7, -4.5, -0.4
     - -15.1, -10.4, -0.4
     - 35.5
     - 6.7
   * - Host outputs
     - 121
     - -10.8, -4.1, +4.2
     - -15.9, -5.8, +8.1
     - 84.4
     - 24.1
   * - ``lbt_out`` second stage
     - 144
     - -5.0, +1.7, +10.2
     - -5.1, +1.0, +9.0
     - 116.7
     - 36.3

Port budget reference
---------------------

Port budgets count from the mean leaf clock arrival of the port's clock, not from the clock port. With 595 ps of hclk
insertion a budget counted from the port would be wrong by more than half a period, with outputs missing setup and
inputs missing hold once the core sits beside its neighbours. The host PHY and each neighbour on ``lbt_`` must
therefore clock their I/O registers from a clock aligned with the core's hclk leaf clock at each corner, and the
DRAM-side PHY from a clock aligned with the lane's rclk leaf clock. This is a requirement on them, stated in
*MDB core integration notes* together with the budget table. The top holds no rclk register, so its own timing
counts the DRAM budgets from the ``rclkK`` port, which is the stricter reading at hold, and the top meets it. Flat
timing finds the lane registers and counts from their mean, as the lane's own timing does. Inside the core, port registers sit close to the mean
arrival and get no scheduled offset, so the budget holds for each bit.

Power grid and IR drop
----------------------

Lanes carry a grid on M1 to M5, and their M5 straps are their supply pins. The top adds M6 and M7 over the whole die
and joins the lanes on their M5 straps and the RAMs on their M4 pins through M5. The core's supply pins are its M7
straps.

Static drops of the two levels add, so the 3% per rail is shared out as 1.5% in the lane and 1.5% at the top. Each
RAM is counted at 5 mW. The six RAMs sit together in the west block, and the top grid there carries their whole
current within the top's share.

Budgets
-------

Timing is closed at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF. hclk has 30 ps setup and 10 ps hold
uncertainty, rclk 50 ps setup uncertainty.

.. list-table:: Map loop at SS
   :header-rows: 1

   * - Item
     - ps
   * - hclk period
     - 941
   * - Setup uncertainty
     - -30
   * - RAM access, 218 ps with the 10% derate of a typical-only view
     - -240
   * - Accumulator setup and OCV, allowance
     - -70
   * - Left for the forwarding mux and four saturating 8-bit adds, without offset
     - about 600
   * - RAM clock offset, least at SS
     - +100
   * - Left with the offset
     - about 700

- Hold buffers stay under 8% of cell area per level at FF, and from release 1.2 at or under 5.0% at the top. The RAM
  offset is fixed first for the map loop, whose setup at SS would lose about 113 ps at a common insertion and fail.
  It also spares the RAM inputs (82 nets a RAM, two 7-bit addresses, two enables, 64 data bits and two half masks)
  about 67 ps of hold each at FF, some 50 um2 of delay cells. The rest of the budget goes to the host input bus,
  ``lbt_in``, the DRAM inputs and the scan paths.
- SLVT cells stay at or under 25% of cells per level. We expect them mainly in the map loop.
- Throughput from the bench's workload run must reach 1000 per 1000 hclk for ``host_wr_words_per_kcycle``,
  ``host_rd_words_per_kcycle`` and ``map_points_per_kcycle``, the last taken as the least over the six maps while each
  is fed each cycle.

Derived sizes and margins
-------------------------

The FIFO depths, the release latency, the drift margins, the flush window and the sweep time are derived with their
subjects above. The remaining sizes follow.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - ``wr_space`` width
     - 5 bits
     - holds the largest ``FIFO_DEPTH`` of 24
   * - Map saturation at full mismatch
     - 64 lane points, 32 host points
     - 255 over 4 or 8 per point
   * - IR drop per level and rail
     - 9.5 mV
     - 1.5% of 0.63 V
   * - RAM supply current
     - 7.9 mA each, 48 mA in all
     - 5 mW at 0.63 V

Derivative with 16-bit map counts
---------------------------------

At 8-bit counts a point at full mismatch saturates within one dwell, so the maps show where the eye closes but not
how far. The derivative ``mdb_core_c16`` holds four 16-bit per-DQ counts per point, saturating at 65,535. It keeps
every port, clock, mode, lane and register of the top with ECO 2 (Spare cells and metal revision), and its own
``ID``. The lane is ``mdb_lane`` as laid out for the base, unchanged, and the derivative is laid out and signed off
at 9,600 MT/s beside the base.

One RTL source builds both tops. The define ``MDB_C16`` names the top ``mdb_core_c16`` and sets the map count width
to 16, and the derivative is built from the sources with ECO 2 applied. Without the define the sources build the base
exactly as before.

ECO 2's patch changes the lines of ``map_acc`` that raise the saturated flag and adds the cleared state beside the RAM
instance. The derivative must reach the same lines, so the count width changes only the test for full counts and the
RAM instance, and the flag's assignments stay single lines for both widths. A copy of them under the define would be
left without the cleared state, and a derivative map run before its first clear would raise ``STATUS[4]``. The build
applies the patch without fuzz and stops when a hunk does not apply.

Map layout of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each point is one 64-bit word of four 16-bit counts. A map holds 256 points in two ``fakeregfile_128x64`` side by
side, which act as one map of 128 words of 128 bits. The word address stays ``{vref, shadow[4:1]}``, and
``shadow[0]`` picks the register file (0 for even shadow codes, 1 for odd). That register file's write enable takes
the place of the half mask, so each write port writes whole words. The top carries twelve register files.

.. list-table:: Maps in the base and the derivative
   :header-rows: 1

   * - Item
     - Base
     - Derivative
   * - Count per DQ and point
     - 8 bits, saturating at 255
     - 16 bits, saturating at 65,535
   * - Register files per map
     - one, write mask per 32-bit half
     - two, write enable per register file
   * - Accumulator and write-back register
     - 64 bits
     - 128 bits
   * - Point selected by ``shadow[0]``
     - 32-bit half
     - 64-bit register file word
   * - Map register range
     - 0x8000 + 0x400M, 1 KB a map
     - 0x8000 + 0x800M, 2 KB a map
   * - Clear
     - 128 words in 128 hclk
     - both register files together, 128 words in 128 hclk

The accumulate pipeline keeps its three stages, its two forwarding sources and its cycle numbers (Accumulate
pipeline). The accumulator and the write-back register hold the whole 128-bit word, and the adds change only the
addressed point, so a point that follows its neighbour in the other register file sees the neighbour's latest count.
The accumulator writes its addressed 64 bits to the register file that ``shadow[0]`` names, and the other register
file is not written. A clear writes zeros to both register files at the same word in each cycle, so the clear timing
of the base stands.

A register read names the point and one 32-bit half of it, and reads the register file word of that point. The request
register takes ``shadow[0]`` of a read together with its word, as it does for a point, and its copy one stage later
selects the read data of the named register file in the cycle in which the data arrive (s + 4 for an access that
starts in cycle s). The base's request register takes the half of a point only, so a select left on the point path
would return the other register file's point on a read. The half is picked in ``core_regs`` as in the base. The
saturated flag looks at the four counts of the 64-bit word written, as the base looks at the written half. The
recentering controller keeps its own pass record and never reads a map, so the count width does not reach it.

A lane point adds at most 4 per DQ and a host point at most 8, so a point at full mismatch saturates after 16,384
lane points or 8,192 host points, which is 256 or 128 dwells at the default ``RC_DWELL`` with one point per hclk.

Map loop of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop runs from the register file's read data through the 128-bit forwarding mux and the point select to the
four saturating adds and back through the accumulator. Each count adds a value of 0 to 8, so each add is a 4-bit
adder on the low bits and a 12-bit incrementer on the rest. The incrementer and the test of the high bits for all
ones work on the forwarded data in parallel with the low adder. The high bits take the incremented value, or all
ones when they were all ones already, and the carry of the low bits selects between that and the old high bits. The
low bits take all ones when the carry meets high bits of all ones. The add is then a 4-bit carry and one select,
and saturation loads only the four low bits. The carry is formed twice, each copy driving six selects.

The base's loop at this grade left 57.9 ps at SS in the layout of release 1.3 and +11.9 ps from ``use_acc`` in
release 1.2's layout, so its mux and adds took about 535 ps of the 593 ps below. Selects launched from ordinary flops
gain nothing from the RAM offset, and ``use_acc`` was already the worst start point. At 128 bits each forwarding
select would drive 128 loads and the register file select 192 (64 in the point select, 128 in the merge after the
adds), twice the base's, and a buffer level more costs 20 to 30 ps at SS. Each select is therefore held in copies of
at most 32 loads, which costs about 20 flops a map. The carry and saturation fanout above would cost as much again
if left to one net.

.. list-table:: Map loop of the derivative at SS, 9,600 MT/s
   :header-rows: 1

   * - Item
     - ps
   * - hclk period
     - 833
   * - Setup uncertainty
     - -30
   * - RAM access, 218 ps with the 10% derate of a typical-only view
     - -240
   * - Accumulator setup and OCV, allowance as in the base
     - -70
   * - Left for the 128-bit forwarding mux, the point select and four saturating 16-bit adds, without offset
     - about 493
   * - RAM clock offset, least at SS
     - +100
   * - Left with the offset
     - about 593

The budget is the base's. The derivative keeps the base's depth only with the copied selects and the carry above,
and we expect its slack to lie within some 20 ps of the base's 57.9 ps. The figures rest on the register file's
typical-only view and are estimates. Long paths found at placement are fixed in the RTL first.

Size of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The derivative adds to each map 64 accumulator bits, 64 write-back bits, 64 bits each of the forwarding mux, the
merge after the adds, the zero of a clear and the read select, 32 bits of the point select, the wider adds and the
select copies. We estimated about 520 cells a map and 25,600 cells in all. The first synthesis counted 26,176 cells with the twelve register files and four lanes
(6,217 registers), against 22,070 for the top with ECO 2: each map grew from about 855 to about 1,300 cells, and the
top's own glue, where synthesis counts the maps' point select into the read data, from about 1,900 to 3,400. The
planned size is corrected to 26,200 cells. The ceiling in the limits stays 49,000, 1.9 times the planned size.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes stand on the south edge in PHY order, all R0, with the base's channels. The twelve register files sit in
the west block, in pairs facing a shared ``map_acc`` column, the even register file of each map MY on the west side of
its column and the odd one R0 on the east. The outline follows the rules of the base (Floorplan), with twelve
register files in the RAM area, and is solved from the derivative's first synthesis and frozen with its RTL.

The first synthesis of the derivative (``make mdb_core_c16-synth``) gives 26,160 standard cells of 3,744.8 um\ :sup:`2`,
and 4,197.9 um\ :sup:`2` after the scan swap, against 3,579.2 um\ :sup:`2` for the base top after its swap. Twelve
register files then need a top area of 14,556 um\ :sup:`2` at 52%, about 4,500 um\ :sup:`2` more than the base, and at
2.2:1 the die becomes about 110 um high. That height decides the RAM block:

- Two high in three column pairs (69.4 um with the gap) would fit under the north strip as in the base, but at 2.2:1
  it leaves map columns of only 5.3 um, each for the 128-bit accumulators of two maps.
- Three high in two column pairs (105.1 um with the gaps) fits the core height of 108.8 um and leaves map columns of
  16.4 um, each for three maps.

We take three high in two column pairs. The RAM stack is then taller than the lanes and the south margin, so the west
block takes the whole core height and the north strip starts at its east edge. The west pair holds maps 0 to 2 and
the east pair maps 3 to 5, map 0 and map 3 in the south tier. The pairs stand back to back, 0.172 um apart, and the
east pair stands exactly 77 steps of 0.432 um east of the west pair, so that its pins meet every routing grid as the
west pair's do. The RAMs block M1 to M4, so the ``map_acc`` columns are reached over them on M5 to M7 and at their
north and south ends, and the AHB and scan pins on the west edge reach the logic over the west column.

.. list-table:: Floorplan sizes of the derivative
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - RAM area
     - 12 x 8.36 um x 33.6 um
     - 3,371 um\ :sup:`2`
   * - Lane footprint
     - the base's lane, unchanged
     - die 35.856 x 80.730 um, four take 11,579 um\ :sup:`2`
   * - Top cell area
     - first synthesis
     - 3,744.8 um\ :sup:`2`, 4,197.9 um\ :sup:`2` after the scan swap
   * - Top area
     - 52% utilization, RAMs included
     - 14,557 um\ :sup:`2` (52.0% at the floorplan)
   * - North strip height
     - free
     - 25.110 um
   * - RAM arrangement and west block width
     - three high in two column pairs, map columns free
     - map columns 16.372 um, pairs 0.172 um apart, block 66.356 um, full core height
   * - Channel width
     - the base's, 12 um at most
     - 6.048 um between lanes, 6.220 um between the west block and lane 0
   * - Die width and height
     - about 2.2:1
     - 241.056 x 109.890 um, 2.19:1, 26,490 um\ :sup:`2`

The outline is frozen with the derivative's RTL, and the sign-off configuration of the derivative holds the die area
to 26,490 um\ :sup:`2` as a goal.

Clock tree of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the base's tree and schedule: the chain below the hclk pin, the lane branch and one RAM offset,
now on 24 RAM clock pins. A head buffer over the whole RAM block would reach the middle tier about 20 ps ahead of
the outer tiers. The RAM branch therefore hangs the six RAM leaves of each column pair on a column buffer at their
centre, and a leaf that its column buffer reaches more than 4 ps before the latest gets a padding buffer. The routed
pins still spread over some 14 ps, so the offset is aimed at 112 ps, inside the window of 100 to 120 ps at SS.
