MDB core interface
==================

This note specifies what is seen at the ports and registers of ``mdb_core`` and of its lane partition ``mdb_lane``.
Behaviour is given in clock cycles of the named clock. Where two requests can meet on one address or resource, the
outcome is stated, or the order is stated to be free.

Conventions
-----------

- A host word is 64 bits, 8 DQ by 8 UI. Bit ``8*d + u`` is DQ ``d``, UI ``u``. UI 0 is the first UI on the wire.
- A lane word is 32 bits, 4 DQ by 8 UI, with the same bit order. Lane DQ ``d`` of an even lane is host DQ ``d``, and of
  an odd lane host DQ ``d + 4``.
- Rank 0 is lanes 0 and 1, rank 1 is lanes 2 and 3. The even lane of a rank carries ``host_*[31:0]`` and the odd lane
  ``host_*[63:32]``.
- A delay code is 6 bits. DQ ``d`` of a code bus is bits ``[6*d+5:6*d]``.
- A map point is 8 bits, ``{vref[2:0], shadow[4:0]}``.
- "Cycle n" of a port means the clock period in which a value stands on the port. A value driven in cycle n is sampled
  at the rising edge that ends cycle n.
- All resets are active low. "The hclk domain is in reset" means from the falling edge of ``hrst_n`` until the second
  rising ``hclk`` edge after ``hrst_n`` rises (the reset synchronizer). The same holds for ``rrstK_n`` with ``rclkK``.
  A register takes its reset at the first rising edge of its clock after the reset port falls, so outputs keep their
  values until that edge. Only the AHB outputs take ``ahb_hresetn`` at once (Resets of one domain).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Domain
   * - ``hclk``
     - 833.33 ps at 9,600 MT/s, 941.18 ps at 8,500 MT/s
     - host side, maps, register file, lane read and write FIFO host sides, lane comparators
   * - ``rclk0`` to ``rclk3``
     - 1666.66 ps at 9,600 MT/s, 1882.35 ps at 8,500 MT/s
     - DRAM side of lane K
   * - ``fclk``
     - 4.0 ns
     - AHB-Lite slave
   * - ``hrst_n``
     - asynchronous assert
     - hclk domain of the top and of every lane
   * - ``rrst0_n`` to ``rrst3_n``
     - asynchronous assert
     - rclk domain of lane K
   * - ``ahb_hresetn``
     - released on an ``fclk`` edge
     - AHB-Lite slave and the fclk side of the register bridge

All clocks are asynchronous to each other. The RAM contents are never reset.

Top ports
---------

Host PHY (hclk)
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``host_wr_valid``, ``host_wr_rank``
     - in
     - A write word for the rank stands on ``host_wr_data`` in this cycle.
   * - ``host_wr_data[63:0]``
     - in
     - Write data.
   * - ``host_wr_shadow[63:0]``
     - in
     - The PHY's shadow samples of the same write word, compared with ``host_wr_data`` whenever ``host_wr_valid`` is 1.
   * - ``host_rd_req``, ``host_rd_rank``
     - in
     - Release one read word of the rank.
   * - ``host_rd_data[63:0]``, ``host_rd_valid``
     - out
     - Read word, valid only when both lanes of the rank returned a word.
   * - ``host_dly_code[47:0]``
     - out
     - Main delay code of each host DQ.
   * - ``host_shadow_code[4:0]``, ``host_vref_step[2:0]``
     - out
     - Shadow sampler code and Vref step, the host point.

Write path. A write word in cycle n is sent to both lanes of its rank, or to neither. It is sent if, for both lanes,
the lane is ready and the top's credit count for that lane is not zero. Otherwise the word is dropped whole,
``WR_DROPS`` counts it and ``STATUS.wr_drop`` is set. A lane's word leaves the lane on ``dramK_wr_data``
(see Lane write path) in the order it was written. There is no back-pressure to the host.

Write latency. The host's write cycles are paired into write slots: with n0 the first cycle after the hclk domain
leaves reset, cycles n0 + 2j and n0 + 2j + 1 form slot j, and both words of a slot for one rank leave that rank's lanes
on consecutive rclk. A write sent in cycle n of the host port reaches its lanes' ``wr_push`` in cycle n + 2. From the
hclk edge that ends cycle n to the rclkK edge that starts the lane's ``dramK_wr_valid`` cycle, a word that waits behind
no earlier word takes ``(W + 3)`` rclk plus ``d`` when n is the first cycle of its slot and ``(W + 2.5)`` rclk plus
``d`` when it is the second, with ``W`` and ``d`` of the lane (see Lane write path). With ``d`` between 1 and 2 rclk
this is between ``W + 3.5`` and ``W + 5`` rclk (12.5 to 15.0 ns at 9,600 MT/s and 14.1 to 16.9 ns at 8,500 MT/s, at ``W`` = 4), one rclk more when a synchronizer
resolves late. Between resets of a lane its ``d`` is fixed but for drift, so the latency of every word of a lane takes
one of two values one hclk apart, set by the slot position, and the two lanes of a rank differ by the same amount,
less than one rclk (two with a late resolution), for every word. A word that waits behind earlier words of its rank
leaves one rclk after the word before it, in both lanes alike. The DRAM-side PHY's write levelling takes up that
difference and must be trained again after a reset of either lane or of the hclk domain.

Read path. A request in cycle n pops one word from both lanes of the rank. The read word appears on ``host_rd_data``
in cycle n + 7 with ``host_rd_valid`` = 1 when both lanes returned a word. If only one lane or none returned one,
``host_rd_valid`` is 0 in that cycle, ``STATUS.rd_underflow`` is set and ``RD_UNDERFLOWS`` counts the slot. A cycle
with no request has ``host_rd_valid`` = 0 and counts nothing. ``host_rd_data`` is ``{odd lane word, even lane word}``
when valid, and zero otherwise.

The host schedules its requests. A word's capture edge is the later of the two rclk edges at which its lanes sample
it with ``dramK_rd_valid`` = 1. Counting the hclk cycle that holds the capture edge as cycle 1, a request made in
cycle 4 or later finds the word in both lanes, and its ``host_rd_valid`` cycle is cycle 11 or later. A request made in
cycle 3, or in cycle 4 when the capture edge falls within 50 ps before an hclk edge, may or may not find it, and one
made in cycle 2 or earlier does not. A release
latency of L hclk (11 to 14, programmed in the host) therefore puts the request in cycle L - 7. A capture edge that
falls within 50 ps before an hclk edge may need its request one cycle later, because the write pointer synchronizer
can miss that edge. Every word must reach ``host_rd_data`` within 14 hclk (11.67 ns at 9,600 MT/s, 13.18 ns at 8,500 MT/s) of its capture edge.

Both lanes of a rank must capture each read word within 2 rclk of each other. A larger lead overflows the read FIFO
of the earlier lane, and the rank resynchronizes.

Rank read state. Each rank is either aligned or resynchronizing. A rank enters resynchronizing when either of its
lanes raises ``rd_error`` (its rclk domain was reset, its read FIFO overflowed, or its read side is not ready). While
resynchronizing, requests to the rank pop nothing, return ``host_rd_valid`` = 0, set ``STATUS.rd_underflow`` and count
in ``RD_UNDERFLOWS``, and both lanes of the rank are flushed (``rd_flush`` = 1). The rank returns to aligned after both
lanes have shown ``rd_idle`` = 1 for 8 consecutive hclk cycles, and then ``STATUS.resync`` of the rank is set once.
The first request accepted in the cycle after the return pops both lanes. A DRAM read burst that is still arriving
keeps the rank resynchronizing, so the host must leave a gap of at least 8 hclk in the rank's read traffic after a
lane reset or an overflow.

Code outputs. ``host_dly_code``, ``host_shadow_code`` and ``host_vref_step`` are the registers ``HOST_DLY0``,
``HOST_DLY1`` and ``HOST_POINT`` directly, so a register write or a recentering step appears on them in the cycle after
the register changes.

Host comparison. For every cycle with ``host_wr_valid`` = 1, the mismatch word ``host_wr_data ^ host_wr_shadow`` adds
1 to each of the 64 host counters ``HCNT[8*d+u]`` whose bit is 1, saturating at 65535. It also forms one point for each
of maps 4 and 5: per DQ, the number of mismatching UIs (0 to 8), tagged with the host point that stood on
``host_shadow_code`` and ``host_vref_step`` ``HOST_TIMING.phy_latency`` cycles earlier (0 means the same cycle). Map 4
takes DQ 0 to 3, map 5 DQ 4 to 7. A dropped write word is compared too. A ``HOST_TIMING`` write that starts in cycle s
tags the host words from cycle s + 1 on.

DRAM PHY, lane K (rclkK)
~~~~~~~~~~~~~~~~~~~~~~~~

``dramK_*`` is the lane's ``dq_*`` port with the same name (see Lane ports).

Loopback and training bus (hclk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lbt_out`` in cycle n + 2 equals ``lbt_in`` in cycle n. Both stages are zero while the hclk domain is in reset, so
``lbt_out`` is zero until two cycles after the reset ends.

AHB-Lite (fclk)
~~~~~~~~~~~~~~~

The slave follows AHB-Lite with a 16-bit address and 32-bit data.

- A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1 in its address phase. IDLE and BUSY
  transfers get a zero-wait OKAY.
- ``ahb_hburst`` and ``ahb_hprot`` are ignored. A burst is a sequence of single transfers.
- Only word transfers are served. A transfer with ``ahb_hsize`` other than 2, or with ``ahb_haddr[1:0]`` other than 0,
  gets an ERROR.
- Every taken transfer inserts wait states while it crosses to hclk and back. The data phase ends with
  ``ahb_hreadyout`` = 1 and OKAY, or with the two-cycle ERROR: ``ahb_hresp`` = 1 for two cycles with
  ``ahb_hreadyout`` = 0 in the first and 1 in the second.
- ``ahb_hrdata`` is valid in the last cycle of an OKAY read and zero otherwise.
- ``ahb_irq`` is 1 while ``STATUS & IRQ_ENABLE`` is not zero, registered in hclk and re-timed into fclk, so it
  follows ``STATUS`` one hclk and two fclk cycles late.
- Wait states are the data-phase cycles with ``ahb_hreadyout`` = 0. The bridge raises its answer at the hclk edge that
  begins cycle s + 3 for a top register and s + 7 for a lane register or a map read that is served (Release 1.1,
  Timing). A top register access therefore takes 5 wait states, and a lane register or map access 6 at 8,500 MT/s and
  5 or 6 at 9,600 MT/s, set by the phase of fclk against hclk. An address in no listed range, and a map access that is
  refused, are answered as a top register. A transfer refused for its size or alignment, or while the fclk side sees
  the hclk domain in reset, gets the two-cycle ERROR with no wait state before it.
- Transfers taken soon after an hclk reset, and one taken in the first cycle after ``ahb_hresetn`` rises, take more
  (see Resets of one domain).

Scan
~~~~

``scan_mode`` = 1 bypasses the reset synchronizers, so a reset port asserts and releases its domain's reset directly. With ``scan_en`` = 1
every flop outside the reset synchronizers shifts, ``scan_in[i]`` to ``scan_out[i]``, on the clock of its chain. The chains
never mix clocks.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 2K
     - ``hclk``
     - hclk flops of lane K
   * - 2K + 1
     - ``rclkK``
     - rclk flops of lane K
   * - 8, 9
     - ``hclk``
     - hclk flops of the top, split by location
   * - 10
     - ``fclk``
     - fclk flops of the top

In ``func`` both scan inputs are 0. ``scan_out`` then shows the last flop of each chain and has no defined value. The
RTL ties ``scan_out`` to 0, and the chains are stitched in the layout.

Register map
------------

Addresses are byte addresses on ``ahb_haddr``. Every register is 32 bits and sits in the hclk domain. Unlisted bits
read 0 and ignore writes. An address in no listed range reads 0 and ignores writes, with OKAY. "W1C" bits are cleared
by writing 1.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access and meaning
   * - 0x000
     - ``ID``
     - [31:0]
     - 0x4D444231
     - RO (differs in release 1.4 with ECO 2, see Release 1.4)
   * - 0x004
     - ``STATUS``
     - [0] rd_underflow, [1] wr_drop, [2] resync rank 0, [3] resync rank 1, [4] map_saturated (release 1.1),
       [8] host_done, [9] dram_done
     - 0
     - W1C sticky flags. host_done and dram_done are set when a recentering sweep of that side ends, map_saturated
       when a saturated bit of ``MAP_STATUS`` rises (Release 1.1). map_saturated differs in release 1.4 with ECO 2,
       see Release 1.4.
   * - 0x008
     - ``IRQ_ENABLE``
     - [9:0]
     - 0
     - RW, one enable for each ``STATUS`` bit.
   * - 0x00C
     - ``RD_UNDERFLOWS``
     - [15:0]
     - 0
     - RO, saturating count of invalid read slots. Any write clears it.
   * - 0x010
     - ``WR_DROPS``
     - [15:0]
     - 0
     - RO, saturating count of dropped write words. Any write clears it.
   * - 0x014
     - ``RANK_STATE``
     - [1:0] rank resynchronizing, [7:4] lane ``rd_error`` as the top sees it, [11:8] lane code pending
     - 0
     - RO
   * - 0x020
     - ``HOST_DLY0``
     - [5:0], [13:8], [21:16], [29:24]: DQ 0 to 3
     - 32 each
     - RW. Owned by the recentering controller while ``RC_CTRL.host_en`` is 1.
   * - 0x024
     - ``HOST_DLY1``
     - the same for DQ 4 to 7
     - 32 each
     - RW, as ``HOST_DLY0``.
   * - 0x028
     - ``HOST_POINT``
     - [4:0] shadow, [10:8] vref
     - shadow 16, vref 4
     - RW, as ``HOST_DLY0``.
   * - 0x02C
     - ``HOST_TIMING``
     - [2:0] phy_latency
     - 0
     - RW
   * - 0x030 + 8K
     - ``DRAM_DLY[K]``
     - [5:0], [13:8], [21:16], [29:24]: DQ 0 to 3 of lane K
     - 32 each
     - RW. Owned by the recentering controller while ``RC_CTRL.dram_en`` is 1.
   * - 0x034 + 8K
     - ``DRAM_POINT[K]``
     - [4:0] shadow, [10:8] vref
     - shadow 16, vref 4
     - RW, as ``DRAM_DLY[K]``.
   * - 0x050
     - ``RC_CTRL``
     - [0] host_en, [1] dram_en, [10:8] eval_vref
     - 0
     - RW. Software changes eval_vref only while both enables are 0, since a change during a sweep mixes two rows in
       that sweep's record.
   * - 0x054
     - ``RC_DWELL``
     - [15:0]
     - 64
     - RW, hclk cycles per point. 0 acts as 1.
   * - 0x058
     - ``RC_SWEEPS``
     - [15:0] host sweeps, [31:16] DRAM sweeps
     - 0
     - RO, wrapping counts of completed sweeps.
   * - 0x060
     - ``MAP_RUN``
     - [5:0]
     - 0
     - RW, one run bit for each map.
   * - 0x064
     - ``MAP_CLEAR``
     - [5:0]
     - 0
     - WO, writing 1 starts the clear of that map. Reads 0.
   * - 0x068
     - ``MAP_STATUS``
     - [5:0] busy, [13:8] clearing, [21:16] saturated (release 1.1)
     - 0
     - RO. busy is ``MAP_RUN`` or a point still in the pipeline or clearing. saturated is set when the map writes a
       count of 255 and cleared when its next clear starts (Release 1.1). saturated differs in release 1.4 with
       ECO 2, see Release 1.4.
   * - 0x070
     - ``HCNT_CLEAR``
     - [0]
     - 0
     - WO, writing 1 clears all 64 host counters. Reads 0.
   * - 0x100 + 4i
     - ``HCNT[i]``
     - [15:0]
     - 0
     - RO, host mismatch counter of DQ ``i/8``, UI ``i%8``, for i from 0 to 63.
   * - 0x1000 + 0x100K + 4a
     - lane K register ``a``
     - see Lane registers
     -
     - Lane K, word address ``a`` from 0 to 63.
   * - 0x8000 + 0x400M + 8w + 4h
     - map M, word w, half h
     - [31:0]
     - not reset
     - RO, M from 0 to 5, w from 0 to 127, h 0 for bits [31:0] and 1 for [63:32].

AHB responses
~~~~~~~~~~~~~

Every taken transfer gets OKAY except these, which get ERROR and change nothing:

- a transfer that is not a word, or is unaligned;
- a write to ``HOST_DLY0``, ``HOST_DLY1`` or ``HOST_POINT`` while ``RC_CTRL.host_en`` is 1;
- a write to ``DRAM_DLY[K]`` or ``DRAM_POINT[K]`` while ``RC_CTRL.dram_en`` is 1;
- a write to ``MAP_RUN`` that sets a run bit of a map that is clearing;
- a write to ``MAP_CLEAR`` that names a map that is busy or clearing (the whole write is refused);
- a read of a map word while that map is busy or clearing, and any write to the map range;
- every transfer while the hclk domain is in reset, including one already waiting when the reset starts, and every
  transfer whose address phase is sampled at the first or second rising fclk edge after the hclk domain leaves reset.
  The fclk side takes in the end of the reset through a two-flop synchronizer, so a transfer sampled at the third
  such edge is the first that is taken and served. When the hclk edge that ends the reset falls within the
  synchronizer's setup and hold window of the next fclk edge, that fclk edge may miss it, and both counts then move
  one fclk edge later. An hclk reset shorter than one fclk period may pass unseen by the fclk side, and a transfer
  waiting then is served with OKAY after the reset.

Writes to ``RC_CTRL`` and to the code registers are ordered as they arrive: a write that clears ``host_en`` followed by a
write to ``HOST_DLY0`` succeeds.

Map read and clear
~~~~~~~~~~~~~~~~~~

A map word read returns the 32-bit half named by the address. The word address of a point is
``{vref, shadow[4:1]}`` and ``shadow[0]`` selects the half, so the read at word ``w`` and half ``h`` returns point
``{w[6:4], w[3:0], h}``. Byte ``d`` of the half is the saturating 8-bit count of DQ ``d`` of the map (for map 5, host
DQ ``d + 4``).

A clear writes zeros to all 128 words in address order, one a cycle. For a ``MAP_CLEAR`` write that starts in cycle s
(Release 1.1, Timing), word w is written in cycle s + 3 + w, so the zeros fill cycles s + 3 to s + 130. The map is
clearing, and so busy, until the last zero is written. While a map is clearing, its points are discarded, a read of it
and a ``MAP_RUN`` write that sets its bit get ERROR, and a second clear gets ERROR.

Map accumulation
~~~~~~~~~~~~~~~~

While a map's run bit is 1, every point delivered to it adds its four per-DQ counts into the addressed half, each count
saturating at 255. Points arrive back to back, one per hclk per map, and points to the same word or half in
consecutive cycles all count. While the run bit is 0, points are discarded. Clearing the run bit lets the points
already accepted (at most three) finish, and the map stays busy until they are written. A ``MAP_RUN`` write that
starts in cycle s decides for the points written from cycle s + 5 on (cycle t of Release 1.1, Timing).

Map sources: map K (K from 0 to 3) takes lane K's points, map 4 host DQ 0 to 3 and map 5 host DQ 4 to 7.

Recentering controller
~~~~~~~~~~~~~~~~~~~~~~

The host side and the DRAM side are independent sequencers with the same rules. While a side's enable is 1, it owns
that side's code registers and changes them itself.

- A sweep visits every point, Vref step 0 to 7 in the outer loop and shadow code 0 to 31 in the inner one, and holds
  each point for ``RC_DWELL`` hclk. The point is written to ``HOST_POINT`` (host side) or to all four ``DRAM_POINT[K]``
  (DRAM side).
- For the row ``vref = RC_CTRL.eval_vref`` it records, for each DQ and shadow code, whether a word tagged with that
  point was seen and whether any of them mismatched on that DQ. The host side watches the points of maps 4 and 5
  (whether or not the maps run), and the DRAM side watches each lane's points. The record is cleared when a sweep
  starts.
- Words tagged with a point of the evaluation row that were captured before the sweep started can still arrive
  after the record is cleared and count in it. Software should set a point outside that row before it sets the
  enable.
- After the last point, the sequencer waits 64 hclk for tagged words still in flight. Words are recorded during the
  sweep and this wait only. A word counts when its point reaches the controller in one of those cycles, two cycles
  after a host word stands on the host port and one cycle after a lane's ``map_valid``. Words whose points reach it
  during the evaluation and the cycle after it count in no record. The evaluation then takes 9 hclk on the host side and 17 on the DRAM side, and a code
  register is written only where a code moves. For each DQ whose row has at
  least one shadow code seen without a mismatch, with ``lo`` the least and ``hi`` the greatest such code,
  ``centre = (lo + hi) >> 1``. If ``centre`` is above 16 the DQ's main delay code goes up by 1, if below 16 it goes
  down by 1, saturating at 63 and 0. A DQ with no passing code keeps its code.
- The sweep count in ``RC_SWEEPS`` goes up, ``STATUS.host_done`` or ``STATUS.dram_done`` is set, and a new sweep starts
  while the enable is still 1. In the cycle after the evaluation the codes move, the sweep is counted, the done flag is
  set and the next sweep writes point 0, so point 0 recurs every 256 x ``RC_DWELL`` + 74 hclk on the host side and
  256 x ``RC_DWELL`` + 82 on the DRAM side.
- Clearing the enable stops the sequencer at once and leaves the codes as they are. Setting it starts a sweep from
  point 0. For an ``RC_CTRL`` write that starts in cycle s, point 0 stands from cycle s + 3 after an enable is set.
  After an enable is cleared, a change that its sequencer made at the end of cycle s + 1 still shows from s + 2, and
  none follows.
- The controller never starts, stops, reads or clears a map. A map that is clearing is simply busy to software.

A DRAM-side code register write is sent to its lane with ``code_req`` in the first cycle that shows the new value,
even when the value is unchanged, and
``RANK_STATE.code pending`` of lane K is 1 from then until ``code_ack`` returns.

Lane ports
----------

DRAM PHY (rclk)
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``dq_rd_valid``, ``dq_rd_data[31:0]``, ``dq_rd_shadow[31:0]``
     - in
     - A read word from the PHY, with its shadow samples.
   * - ``dq_wr_valid``, ``dq_wr_data[31:0]``
     - out
     - A cycle of write data to the PHY: a word, or the tail cycle after a burst (see Write bit-slip).
   * - ``dq_dly_code[23:0]``, ``dq_shadow_code[4:0]``, ``dq_vref_step[2:0]``
     - out
     - Codes of the lane's DQ, in rclk registers. Reset values: delay 32, shadow 16, vref 4.

Lane read path. The lane registers ``dq_rd_data`` and ``dq_rd_shadow`` in every rclk cycle. A cycle c with
``dq_rd_valid`` = 1 gives the capture ``n``, and the capture of cycle c - 1, with or without ``dq_rd_valid``, is
capture ``n - 1``. The tag of the capture of cycle c is the value of ``{dq_vref_step, dq_shadow_code}`` in cycle
``c - L``, with ``L`` = ``LANE_TIMING.phy_latency``. Bit-slip by ``s`` (``LANE_SLIP.rd_slip`` of the DQ) forms the
aligned word ``A_n``: UI ``u`` of ``A_n`` is UI ``u - s`` of capture ``n`` if ``u >= s``, else UI ``u + 8 - s`` of
capture ``n - 1``. The main and the shadow samples are slipped alike. The tag of ``A_n`` is the tag of capture ``n``.
A shadow bit taken from capture ``n - 1`` whose tag differs from the tag of capture ``n`` is replaced by the main bit,
so it never counts as a mismatch. In the first cycle after the rclk domain leaves reset, capture ``n - 1`` is zero
with tag 0.

The PHY therefore presents, in the cycle before each run of ``dq_rd_valid`` = 1, the samples of the UIs that precede
the burst on the wire, since UIs ``8 - s`` to 7 of that cycle belong to the first word of the burst at slip ``s``. The
UIs of the last valid capture that fall beyond the burst are not used.

``A_n`` enters the read FIFO (8 words of main, shadow and tag). A word that finds the FIFO full is lost and sets
``rd_error``.

DRAM-side codes. ``dq_dly_code``, ``dq_shadow_code`` and ``dq_vref_step`` change only together, to the codes of one
request (see Code crossing). After the rclk domain leaves reset they hold their reset values until the lane has resent
the codes held on its hclk side.

Lane write path. Write words leave in the order they were pushed, at most one per rclk, on a schedule fixed by their
push cycles. The hclk cycles at the lane's ports are paired into write slots by ``wr_phase``, which is 1 in the second
cycle of each slot. A push belongs to the slot that holds its ``wr_push`` cycle, so both pushes of a slot get the same
slot number ``S``. The hclk side counts slots from its reset in 6 bits. The rclk side keeps a 6-bit slot count of its
own, ``R``, which follows the hclk side's count through a synchronizer from the end of the lane's link reset (either
domain in reset) until the first cycle in which the synchronized count is one more than in the cycle before. The
synchronizer holds 0 through the link reset, so it shows only samples of the count taken after an hclk reset has
cleared it. From the cycle of that step on, ``R`` advances by one in every rclk cycle. A word of slot ``S`` is due in the cycles with
``(R - S - W) mod 64 < 32``, ``W`` = ``LANE_TIMING.wr_latency``. It is taken from the FIFO in the first cycle in
which it is due, has reached the rclk side and every earlier word has been taken, and leaves in the next cycle. A word
of the second push of a slot therefore leaves one rclk after the first.

Between two resets of the lane, the time from the hclk edge that starts slot ``S`` to the rclk edge that starts the
cycle in which a word of slot ``S`` leaves, when it waits behind no earlier word, is ``(W + 2)`` rclk plus ``d``.
``d`` is the phase from an hclk edge to the synchronizer's sampling rclk edge plus one rclk, so it lies between 1 and
2 rclk (one more when the synchronizer resolves late). ``d`` is set when ``R`` starts to advance and then moves only
with the phase drift of rclk against hclk. The hclk edge that starts slot ``S`` is the edge that ends the first cycle
of the slot, so for a push in cycle m at ``wr_push`` it is the edge that ends cycle m when m is the first cycle of its
slot, and the edge before it when m is the second.

A word that has not reached the rclk side when it falls due is taken in the first cycle that finds it. A word taken
with ``(R - S - W) mod 64`` above 0, when no word was taken in the cycle before, sets ``LANE_STATUS.wr_late``, so
words that only wait behind earlier words set nothing. This happens only when the rclk edges have drifted earlier against
hclk by more than ``W - 1`` rclk since ``R`` started (at ``W`` = 4, 5.0 ns at 9,600 MT/s and 5.6 ns at 8,500 MT/s), or ``W`` is below 2 and a synchronizer
resolves late. Words behind a late word leave in order, one per rclk, until the schedule is met again. A word could
wait in the FIFO up to ``FIFO_DEPTH + W + 3`` rclk, well inside the 32 slots of the compare. Beyond a late drift of
``32 - W`` rclk the compare aliases, so the schedule no longer holds.

Resets on the write path. The rclk side takes a reset of either domain at once, through the lanes' reset
synchronizers, so every hclk reset, however short, also puts the rclk side into link reset and ``R`` is taken again
after it. The PHY write register is cleared from the first rclk edge after the reset is asserted, so a burst cut by a
reset loses its remaining words and its tail.

rclk must run without a stop between resets of the lane, since ``R`` counts its cycles. A stopped rclk moves the
schedule by the cycles it missed, as a drift would, until the lane is reset again.

Write bit-slip. The lane sends a stream of one 32-bit word per rclk, in which a cycle without a word carries zero.
Bit-slip by ``s`` (``LANE_SLIP.wr_slip`` of the DQ) sends UI ``u`` of the stream word of cycle c on UI ``u + s`` of
cycle c when ``u + s < 8``, and on UI ``u + s - 8`` of cycle c + 1 otherwise. So ``dq_wr_data`` in cycle c has UI ``u``
= UI ``u - s`` of the word of cycle c if ``u >= s``, else UI ``u + 8 - s`` of the word of cycle c - 1. ``dq_wr_valid``
is 1 in every cycle that sends a word, and also in the cycle after the last word of a burst when ``wr_slip`` is not
zero for some DQ, because that cycle carries the burst's last UIs. ``dq_wr_data`` is zero whenever ``dq_wr_valid`` is
0. After an rclk reset the stream starts from zero words.

Host side (hclk)
~~~~~~~~~~~~~~~~

Every hclk input is registered on entry and every hclk output leaves a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``rd_pop``
     - in
     - Pop one word. The word, or ``rd_valid`` = 0, appears 2 cycles later.
   * - ``rd_data[31:0]``, ``rd_valid``
     - out
     - The popped word's main samples.
   * - ``rd_flush``
     - in
     - While 1, every word at the FIFO head is discarded, owed pops are cleared, pops are ignored and ``rd_error`` is
       cleared unless its cause persists.
   * - ``rd_idle``
     - out
     - The read FIFO is empty, no pop is owed, the lane is ready and ``rd_error`` is 0.
   * - ``rd_error``
     - out
     - Sticky: the rclk domain was reset, or a word was lost to a full FIFO, since the last flush. Held at 1 while the
       lane is not ready.
   * - ``wr_push``, ``wr_data[31:0]``
     - in
     - Push one write word. A push to a full FIFO is lost and sets ``LANE_STATUS.wr_overflow``.
   * - ``wr_phase``
     - in
     - Write slot marker: 1 in the second hclk cycle of each write slot (see Lane write path). The top drives 0 in
       the first cycle after the hclk domain leaves reset and toggles it in every cycle.
   * - ``wr_space[4:0]``
     - out
     - Free write FIFO entries as the hclk side sees them; 0 while the lane is not ready. A push is lost, without
       setting ``wr_overflow``, while the lane is not ready.
   * - ``map_valid``, ``map_point[7:0]``, ``map_count[11:0]``
     - out
     - One lane map point: per DQ d, ``map_count[3d+2:3d]`` mismatches (0 to 4).
   * - ``code_dly``, ``code_shadow``, ``code_vref``, ``code_req``
     - in
     - New DRAM-side codes, taken in the cycle that ``code_req`` is 1.
   * - ``code_ack``
     - out
     - One-cycle pulse: the codes of the last request now stand on the ``dq_*`` code ports.
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``
     - in
     - Register access, one a cycle at most.
   * - ``cfg_rdata[31:0]``
     - out
     - Read data, 2 cycles after ``cfg_valid``, zero otherwise.

Pops. A pop that finds the FIFO empty makes ``rd_valid`` = 0 and is owed: the next word to reach the FIFO head is
discarded, once for each owed pop. Owed pops saturate at 7. A pop and a discard never meet, because a discard takes the
head before the pop is looked at. At most one word reaches the head per hclk, because rclk is the slower clock, and
a flush discards one word per cycle. ``rd_data`` is zero when ``rd_valid`` is 0, and ``map_point`` and ``map_count``
are zero when ``map_valid`` is 0.

Lane comparison. Every word delivered with ``rd_valid`` = 1 forms the mismatch word ``main ^ shadow`` of its aligned
word. Each 1 bit adds 1 to the lane counter ``CNT[8*d+u]`` (saturating at 65535). The word also gives two map points
with its tag, on consecutive hclk: first UI 0 to 3, then UI 4 to 7, each with per-DQ counts of mismatching UIs (0 to
4). For a pop in cycle p at the lane port, the points appear in cycles p + 4 and p + 5 when the buffer is empty. A
buffer holds two words, and a word that arrives in the cycle a slot frees is taken. A word delivered for a pop in
cycle p arrives in cycle p + 3, and its slot frees in the cycle of its second point. A word that finds it full gives no
points and counts in ``LANE_STATUS.map_drops``, which saturates at 65535. Three pops in a row give all their points
and a fourth in a row is dropped.
With one pop every other hclk on average, no point is lost.

Write credits. A push that stands on ``wr_push`` in cycle n is counted in ``wr_space`` from cycle n + 2, and a word
that leaves on the rclk side shows there a few hclk later, through the pointer synchronizer. The top counts every push it has sent that ``wr_space`` does not yet show, so it never pushes
into a full FIFO.

Ready. The lane is ready when both domains are out of reset, the codes held on the hclk side have been resent and
acknowledged since the rclk domain last left reset, and ``2 * L + 4`` hclk cycles have passed since that
acknowledge, so ``wr_space`` leaves 0 ``2 * L + 5`` cycles after the ``code_ack`` pulse. The resend's ``code_ack``
pulse comes at most 17 hclk after the reset port rises, whichever way the synchronizers resolve, so ``wr_space``
leaves 0 at most ``2 * L + 22`` hclk after it. While not ready, the write
FIFO and read FIFO are held empty, ``wr_space`` is 0, ``rd_error`` is 1, and the read side acts as during a flush.

Code crossing. The hclk side keeps the latest requested codes. When a request arrives while none is in flight they
are sent at once; a request that arrives while one is in flight is merged into the held codes and sent when the
acknowledge returns. ``code_ack`` pulses for each send. After either domain leaves reset the held codes (reset values
after an hclk reset, the last requested ones after an rclk reset) are sent once without a request.

Lane registers
~~~~~~~~~~~~~~

Word addresses on ``cfg_addr``.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Bits
     - Reset
     - Access and meaning
   * - 0
     - ``LANE_SLIP``
     - [2:0], [6:4], [10:8], [14:12] rd_slip of DQ 0 to 3; [18:16], [22:20], [26:24], [30:28] wr_slip of DQ 0 to 3
     - 0
     - RW. Sampled by the rclk side through a synchronizer; change it only with the lane idle.
   * - 1
     - ``LANE_TIMING``
     - [2:0] phy_latency, [11:8] wr_latency
     - phy_latency 0, wr_latency 4
     - RW, as ``LANE_SLIP``. wr_latency is the write schedule ``W`` in rclk cycles. Values below 2 leave no margin
       for a late synchronizer resolution.
   * - 2
     - ``LANE_STATUS``
     - [0] rd_overflow, [1] wr_overflow, [2] rclk_reset_seen, [3] wr_late; [11:8] rd_peak (RO); [31:16] map_drops
       (RO)
     - 0
     - [3:0] W1C sticky. rclk_reset_seen is set in every hclk cycle outside the hclk domain's reset in which the rclk
       reset, synchronized to hclk, is still asserted. The synchronized reset rises at the second rising hclk edge
       after the rclk domain leaves reset, so after power-up the bit is set when that edge comes after the hclk domain
       leaves reset. rd_peak is the largest read FIFO occupancy seen by the hclk side since the occupancy of cycle s
       of the last write to this register. Any write clears rd_peak and map_drops.
   * - 3
     - ``CNT_CLEAR``
     - [0]
     - 0
     - WO, writing 1 clears the 32 counters. Reads 0.
   * - 16 + i
     - ``CNT[i]``
     - [15:0]
     - 0
     - RO, lane counter of DQ ``i/8``, UI ``i%8``, for i from 0 to 31.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A counter increments in the cycle that it is read
     - The read returns the value before the increment. For a lane counter, a read with ``cfg_valid`` in cycle n sees
       the words delivered up to cycle n - 1.
   * - A sticky status event in the cycle of a write that clears its bit
     - The event wins and the bit stays set.
   * - A counter increments in the cycle that a clear is written
     - The clear wins; that increment is lost. For a lane, ``CNT_CLEAR`` with ``cfg_valid`` in cycle n loses the words
       delivered in cycle n.
   * - A push to a full write FIFO
     - The push is lost, ``LANE_STATUS.wr_overflow`` is set. The top's credits prevent it in normal operation.
   * - A pop of an empty read FIFO
     - ``rd_valid`` = 0 and the pop is owed (Pops).
   * - A read slot where one lane of the rank is empty
     - ``host_rd_valid`` = 0, underflow flagged and counted, the empty lane owes the pop and the other lane's word is
       consumed, so both stay on the same word.
   * - A host write to a rank without credit in both lanes, or with a lane not ready
     - Dropped whole and counted.
   * - The recentering controller and a register write to one of its codes
     - The write gets ERROR while the side is enabled; the controller's value stands.
   * - A map point, a register read and a clear of one map
     - A read or clear is refused (ERROR) while the map is busy. Points are discarded while it clears.
   * - Two map points to one word in consecutive cycles
     - Both count; the second sees the first through forwarding.
   * - An AHB transfer while the hclk domain is in reset
     - Two-cycle ERROR, including a transfer that was waiting when the reset started.
   * - An AHB transfer in the first fclk cycle after ``ahb_hresetn`` rises
     - Taken and served (see Resets of one domain).
   * - ``ahb_hresetn`` falls while a transfer is crossing
     - The transfer ends. A write that had reached the hclk side takes effect, otherwise it does not.
   * - ``code_req`` while a request is in flight
     - Merged and sent after the acknowledge.

Resets of one domain
--------------------

``hrst_n`` alone. The top's hclk registers and every lane's hclk side take their reset values. Both FIFOs of every lane
are held empty, so the rclk sides stop sending write words and discard read words. Host outputs are zero except the
codes, which show their reset values. Maps keep their RAM contents but stop (run bits 0), and a clear in progress stops
part way, so the map must be cleared again. The RAM write port has no reset, so with ``hrst_n`` falling in cycle c the
zero due in cycle c is still written. The zeros due from cycle c + 1 on are not, and those words keep their old counts.
AHB transfers get ERROR (see AHB responses). The ``dramK_`` code ports keep their codes through the reset. A code send
still in flight when ``hrst_n`` falls either lands whole on them, at the latest at the first rising ``rclkK`` edge after
the fall, or is lost. After release, the lanes resend their held codes (reset values), and each
lane is ready ``2 * L + 4`` hclk after the acknowledge, about 20 hclk. Host requests in the first cycle after the reset
ends are taken: a write is dropped until its lanes are ready, a read returns ``host_rd_valid`` = 0 until its rank has
resynchronized.

The register bridge holds every AHB request for 40 hclk after an hclk reset. A request raised just before the fclk
side saw the reset is dropped there, and the hold keeps it from being carried out after its ERROR. With n0 the first
cycle after the hclk domain leaves reset, no register access starts before cycle n0 + 41. A transfer taken at the
first fclk edge that serves one (see AHB responses) starts in cycle n0 + 41, so a write to ``HOST_DLY0`` taken there
shows on ``host_dly_code`` from cycle n0 + 43, while cycle n0 + 42 still shows the reset value. Transfers that wait
for the hold take correspondingly more wait states.

``rrstK_n`` alone. Lane K's rclk side resets, its ``dq_*`` outputs show reset values, and both its FIFOs are held
empty. Its rank resynchronizes and its writes are dropped while the lane is not ready. After release the lane resends
the held codes and is ready ``2 * L + 4`` hclk after the acknowledge. Words written to the other lane of the rank
before the reset still leave that lane.

``ahb_hresetn`` alone. The AHB slave returns to idle, and ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0 from the
reset on, since the reset drives them directly. The hclk engine,
maps, codes and recentering go on. An address phase in the first fclk cycle with ``ahb_hresetn`` = 1 is taken and
served. One in the cycle before, with ``ahb_hresetn`` = 0, is ignored like an IDLE transfer, so the first cycle shows
``ahb_hreadyout`` = 1 with OKAY, and nothing is written. A transfer taken in the first cycle takes one wait state more
than usual, because the bridge raises its request to the hclk side one fclk cycle later.

Release 1.1
-----------

Release 1.1 adds a saturation flag to every pass map, so that firmware running long dwells learns from ``STATUS``
that a map count has reached full scale, without reading the 1,536 map halves. Everything else is as in release 1.0.

.. list-table::
   :header-rows: 1

   * - Register bits
     - Release 1.0
     - Release 1.1
   * - ``MAP_STATUS[21:16]`` saturated
     - Read 0.
     - RO. Bit M is 1 once map M has written a point with any of its four counts at 255, until the next clear of
       map M starts or the hclk domain is reset.
   * - ``STATUS[4]`` map_saturated
     - Read 0, and writes had no effect.
     - W1C sticky. Set when any saturated bit of ``MAP_STATUS`` rises.
   * - ``IRQ_ENABLE[4]``
     - Read and written like the other enables, with no effect on ``ahb_irq``.
     - Routes ``STATUS[4]`` to ``ahb_irq`` like every other enable.

Timing
~~~~~~

We count cycles at the map RAM's write port. A point accepted by map M is written in cycle t:

- for maps 4 and 5, t = n + 5 for a host write word with ``host_wr_valid`` = 1 in cycle n;
- for map K from 0 to 3, t = m + 4 for a point that lane K delivers with ``map_valid`` = 1 in cycle m. A
  ``host_rd_req`` in cycle n that its rank takes pops both lanes at their ``rd_pop`` ports in cycle p = n + 2, and
  with the lane's point buffer empty a word delivered for that pop gives its points in cycles m = p + 4 and p + 5
  (Lane comparison), so they are written in cycles n + 10 and n + 11.

The write of cycle t sets the saturated bit of map M when any of the four counts in the addressed half, as written, is
255. That includes a count that reaches exactly 255 without losing a mismatch, and a point that adds 0 to a count
already at 255. The other half of the word is not looked at. Then:

- ``MAP_STATUS[16 + M]`` is 1 from cycle t + 1;
- if that bit was 0 in cycle t, ``STATUS[4]`` is 1 from cycle t + 1;
- with ``IRQ_ENABLE[4]`` = 1, the hclk interrupt register is 1 from cycle t + 2, and ``ahb_irq`` rises at the second
  rising ``fclk`` edge after the ``hclk`` edge that begins cycle t + 2. When that ``hclk`` edge falls within the
  synchronizer's setup and hold window of the next ``fclk`` edge, ``ahb_irq`` may rise one ``fclk`` edge later.

A register access starts in cycle s, the cycle in which the request reaches the hclk register file. For an AHB
transfer whose address phase is sampled at ``fclk`` edge F, the bridge raises its request at the next rising ``fclk``
edge F + 1, and cycle s begins at the third rising ``hclk`` edge after F + 1. When F is the edge that ends the data
phase of an earlier transfer that crossed to hclk and ended with OKAY, the bridge first waits for that transfer's
acknowledge to fall and raises the request at F + 2, so the transfer takes one wait state more. When F + 1 falls
within the synchronizer's setup and hold window of an ``hclk`` edge, s may be one cycle later. This holds in release
1.0 as well, outside the hold-off after an hclk reset. An access that starts in cycle s reads the values that stand
in cycle s + 1, the cycle in which it is read, and a write takes effect from cycle s + 2. ``HCNT`` differs by one
cycle each way. A host write word of cycle n is in its counts from cycle n + 2. A read of ``HCNT[i]`` that starts in
cycle s returns the count of cycle s, and an ``HCNT_CLEAR`` write that starts in cycle s clears the counters at the
end of cycle s + 2, which loses the words of cycle s + 1. A ``MAP_STATUS`` read that starts in cycle s
therefore shows a point written in cycle s or earlier. A W1C write of ``STATUS[4]`` that starts in cycle s clears the
bit from cycle s + 2. ``ahb_irq`` falls as it rises, one hclk and two fclk cycles after ``STATUS & IRQ_ENABLE``
becomes 0.

A ``MAP_CLEAR`` write that starts in cycle s and is accepted writes the first zero in cycle s + 3 and the last in
cycle s + 130. ``MAP_STATUS`` shows the map clearing from cycle s + 3 to s + 130, and its saturated bit is 0 from
cycle s + 3. A ``MAP_STATUS`` read never shows a map both clearing and saturated. The zeros of a clear never set the
bit.

The saturated bits stay set while their map runs and while it is stopped. A clear or an hclk reset is the only way to
lower one, so ``STATUS[4]`` is set again after its W1C only when another map saturates, or when a cleared map
saturates again. An interrupt handler must therefore write the W1C of ``STATUS[4]`` first and read ``MAP_STATUS``
after it: with the W1C starting in cycle s, a rise from a point written in cycle s or earlier shows in the later read,
and one from a point written after cycle s sets ``STATUS[4]`` again. A handler that reads ``MAP_STATUS`` first and
clears ``STATUS[4]`` later can lose a map that saturates in between, whose bit is already set and can no longer rise.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A point written in cycle s + 1 raises a saturated bit, and a W1C write of ``STATUS[4]`` starts in cycle s
     - The set wins: ``STATUS[4]`` stays 1. The set of a point written in cycle s or earlier is cleared by the
       write.
   * - A saturating point is written in the cycle in which the map's clear starts
     - Cannot occur. A ``MAP_CLEAR`` write is refused (ERROR) while the map is busy, a map is busy from the cycle
       in which it accepts a point until that point is written, and an accepted clear starts two cycles after the
       check.
   * - A point is still in the accumulate pipeline when software writes ``MAP_CLEAR``
     - The clear is refused (ERROR) and the map is not cleared, so the point is written, may set the saturated bit, and
       the bit stays. Software clears ``MAP_RUN``, waits for busy to fall and then clears.
   * - A saturated bit rises while ``MAP_STATUS`` is read
     - A read that starts in cycle s shows the bit if the point was written in cycle s or earlier.
   * - Two maps saturate in one cycle, or one map while another is already saturated
     - Each bit rises for its own map. ``STATUS[4]`` is set once for the cycle, and again for any later rise.
   * - A map is run before it has been cleared since power-up
     - The RAM is never reset, so its counts have no defined value and the saturated bit may be set by the first
       point written to any word. In four-state simulation such a point can make ``STATUS[4]`` unknown, and
       ``ahb_irq`` with it while ``IRQ_ENABLE[4]`` is 1. Software clears every map before its first run. This case
       differs in release 1.4 with ECO 2, see Release 1.4.
   * - A map holds counts of 255 from before an hclk reset and runs again without a clear
     - The reset lowers the bit. The first point written to a half that holds a count of 255 sets it again, with
       ``STATUS[4]``. This case differs in release 1.4 with ECO 2, see Release 1.4.

Resets
~~~~~~

``hrst_n`` alone. The saturated bits, ``STATUS[4]``, ``IRQ_ENABLE[4]`` and the hclk interrupt register are 0 while the
hclk domain is in reset. With ``hrst_n`` falling in cycle c, a point whose write is due in cycle c (t = c) is still
written, as the zero of a clear is, because the RAM write port has no reset, and it sets no bit. The points due from
cycle c + 1 on are lost, unwritten.
The maps stop (run bits 0), so no bit can be set after the reset until software runs a map again. The first register
access that the bridge serves after the reset (see Resets of one domain) reads 0 in all of these bits. The hclk
interrupt register is 0 from the first rising ``hclk`` edge after ``hrst_n`` falls, and ``ahb_irq`` falls at the
second rising ``fclk`` edge after that edge, or the third when it falls within the synchronizer's window.

``ahb_hresetn`` alone. The saturated bits and ``STATUS[4]`` are in the hclk domain and are kept. ``ahb_irq`` is 0 from
the first rising ``fclk`` edge with ``ahb_hresetn`` = 0, and after ``ahb_hresetn`` rises it follows ``STATUS &
IRQ_ENABLE`` again from the second rising ``fclk`` edge. An access in the first fclk cycle after ``ahb_hresetn``
rises is taken and served as in release 1.0, and reads the bits as they stand.

``rrstK_n`` alone. The flags are kept. The lane's hclk side takes the reset at the first rising ``hclk`` edge after
``rrstK_n`` falls: from then on both FIFOs of lane K are held empty and it delivers no word. A word delivered with
``rd_valid`` = 1 before that edge still gives its two points, which map K writes as usual, up to 9 cycles after the
word's pop, and which can set the saturated bit and ``STATUS[4]``. Words of the other lane of the rank that are
discarded while the rank resynchronizes give no points.

Release 1.4
-----------

Releases 1.2 and 1.3 change nothing at the ports and registers. Release 1.1 added the map saturation flags by an ECO on
the top of release 1.0 (ECO 1). Release 1.2 builds the same function from its RTL and lays the top out again. Release
1.3 is the 9,600 MT/s grade (hclk 833.33 ps, rclk 1666.66 ps) with the same function. Releases 1.1 to 1.3 therefore
behave as Release 1.1 describes, and all of them read ``ID`` as 0x4D444231. Release 1.0 reads the same value.

Release 1.4 comes as two layouts. The base has the function of release 1.3 at every port and register, cycle for
cycle, and reads the same ``ID``. Only ``ID[7:0]`` is built differently. It is the metal revision byte, and each of
its bits is driven by a tie cell with a tie cell of the other value placed beside it, so that a later revision is a
change of metal and vias alone. Outside this section, the note describes the base as well, apart from the Release 1.0
column of the Release 1.1 table.

ECO 2 is made in metal only on the base. It changes the revision byte, and it lets a saturated bit of ``MAP_STATUS``
rise only from a map that counts as cleared. The map RAM is never reset, so without ECO 2 a map run before its first
clear can raise ``STATUS[4]`` and ``ahb_irq`` from counts that no mismatch made. The counts, their reads and every
other port and register, apart from ``ahb_irq`` through ``STATUS[4]``, stay as in the base. In the rest of this
section, release 1.4 means the ECO 2 layout.

.. list-table::
   :header-rows: 1

   * - Register bits
     - Releases 1.1 to 1.3 and the base of release 1.4
     - Release 1.4 with ECO 2
   * - ``ID``
     - RO, 0x4D444231.
     - RO, 0x4D444232. ``ID[31:8]`` are unchanged.
   * - ``MAP_STATUS[21:16]`` saturated
     - Bit M rises on a write of map M with a count at 255 (Release 1.1, Timing).
     - The same, but only while map M counts as cleared (Timing below).
   * - ``STATUS[4]`` map_saturated
     - W1C sticky, set when a saturated bit rises.
     - Unchanged, so only a map that counts as cleared can set it.

Timing
~~~~~~

Each map either counts as cleared or does not. This state is not the clearing field of ``MAP_STATUS``, and no
register shows it. Cycles s and t are those of Release 1.1, Timing.

After an accepted ``MAP_CLEAR`` that starts in cycle s, a point written to the map in cycle s + 131 or later can raise
its saturated bit, and the clear's own zeros never raise it. This is the form that a testbench checks at the ports. At
the registers the rule is:

- No map counts as cleared while the hclk domain is in reset, and so in the first cycle after it.
- An accepted ``MAP_CLEAR`` that starts in cycle s makes the map count as cleared from cycle s + 4, the cycle after
  its first zero. A testbench cannot tell s + 4 from any later cycle up to s + 131, because the map discards its
  points until its last zero in cycle s + 130 (Map read and clear).
- A map that counts as cleared goes on doing so through runs, stops, later clears and refused clears, until the hclk
  domain is next reset. Nothing else makes a map count as cleared.
- The write of cycle t sets the saturated bit of map M as in Release 1.1, Timing, when map M counts as cleared in
  cycle t, and sets nothing otherwise. ``STATUS[4]`` and ``ahb_irq`` follow a rise in the cycles given there. The
  write itself is unchanged, so the counts saturate at 255 in the RAM and read back as before.

The cases that differ from release 1.3 follow from this rule:

- Run before the first clear. A map run after power-up before its first clear raises no bit, however many points it
  writes. ``STATUS[4]`` is a known 0 from the reset on, in four-state simulation too, until a map that counts as
  cleared saturates.
- Run after an hclk reset. A map that holds counts of 255 from before an hclk reset and runs again without a clear
  raises no bit, however many points it writes, until it counts as cleared.
- Refused clear. A refused ``MAP_CLEAR`` changes for no map named in it whether it counts as cleared. A point still in
  the pipeline is written and sets its map's bit only if that map counts as cleared.

``ID`` is wired and has no reset, so every access that is served reads it, the first one after each reset included.

Requests that meet
~~~~~~~~~~~~~~~~~~

For a map that counts as cleared, every case of Release 1.1, Requests that meet, has the same outcome in release 1.4.
The cases below differ for a map that does not.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Releases 1.1 to 1.3
     - Release 1.4
   * - A map is run before it has been cleared since power-up
     - As the same row of Release 1.1, Requests that meet
     - Timing above (run before the first clear)
   * - A map holds counts of 255 from before an hclk reset and runs again without a clear
     - As the same row of Release 1.1, Requests that meet
     - Timing above (run after an hclk reset)
   * - A point is still in the accumulate pipeline when software writes ``MAP_CLEAR``
     - As the same row of Release 1.1, Requests that meet
     - Timing above (refused clear)

Resets
~~~~~~

``hrst_n`` alone. No map counts as cleared from the start of the reset, whatever it was before, and a clear cut by
the reset leaves the words that it had not written with their old counts (Resets of one domain). Firmware must clear
every map again after each hclk reset, the one at power-up included, before it relies on the saturated bits or on
``STATUS[4]``. A ``MAP_CLEAR`` write in the first access that the bridge serves after the reset is accepted, since no
map is busy or clearing then, and the map counts as cleared as given under Timing.

A ``MAP_CLEAR`` write whose access starts in cycle s (Release 1.1, Timing), cut by ``hrst_n`` falling in cycle c from s
on before its transfer has ended, leaves its maps as follows. With c up to s + 2 the clear does
not start and writes no zero. With c from s + 3 on it has started, and words 0 to c - s - 3 hold zeros, the zero of
cycle c included. No map counts as cleared after the reset in either case. The bridge raises its answer at the
``hclk`` edge that begins cycle s + 3, so the transfer ends:

- with OKAY when a rising ``fclk`` edge falls after that ``hclk`` edge and before ``hrst_n`` falls, which is always so
  for c from s + 8 on, at both grades, and never for c up to s + 2;
- otherwise with ERROR, once the fclk side sees the reset (AHB responses);
- otherwise, after an ``hrst_n`` pulse that the fclk side does not see, with OKAY after the bridge has served the
  write again at the end of its hold-off (Resets of one domain). That clear runs whole, and the map counts as
  cleared.

When an ``fclk`` edge falls within the synchronizers' setup and hold window of the answer's rise or of the fall of
``hrst_n``, either of the first two outcomes may occur. Neither answer shows whether the clear started, and an OKAY
does not show that the map counts as cleared.

Firmware recognizes an hclk reset by a register that only firmware writes and that it has set away from its reset value:
a run bit of ``MAP_RUN``, an enable in ``IRQ_ENABLE`` or ``RC_CTRL``, or ``RC_DWELL``. Each of these reads its reset
value after an hclk reset. The code registers serve only while recentering is off, because the recentering controller
can leave them at their reset values. Firmware sets such a register before it clears the maps and reads it after the
flags that it relies on, so that a reset between the two is not missed. The lack of an ERROR response proves nothing,
because an hclk reset shorter than one fclk period may pass unseen by the fclk side (AHB responses). A map whose clear
was cut by an hclk reset that firmware did not see has its flag disabled until its next clear, and nothing shows this.

``ahb_hresetn`` alone. Whether a map counts as cleared is hclk state and is kept. A ``MAP_CLEAR`` write in the first
fclk cycle after ``ahb_hresetn`` rises is accepted or refused as at any other time (AHB responses), and an accepted
one makes the map count as cleared as under Release 1.4, Timing. A ``MAP_CLEAR`` write cut by the reset has started
its clear, whole, when the bridge raised its request to the hclk side before the first rising ``fclk`` edge with
``ahb_hresetn`` = 0, and has not started it when the request was not yet up then (Meeting requests). For a transfer
whose address phase follows an idle cycle, the request rises at edge F + 1 of Release 1.1, Timing, so the clear has
started when ``ahb_hresetn`` was still 1 at F + 1. In the hold-off after an hclk reset, a request that the hclk side has
not yet served starts nothing. The reset ends the transfer with OKAY either way, so firmware writes the clear again.
If the map was idle before the first write, the second is accepted, or refused because the first clear is still
running, and in both cases the map then counts as cleared.

``rrstK_n`` alone. Every map keeps its state. The points of words that lane K delivered before the reset (Release 1.1,
Resets) set the bit of map K only if map K counts as cleared. Register accesses are served during the lane reset and
in the first hclk cycle after it, and the first points of lane K after it are written to map K as before.

Derivative mdb_core_c16
-----------------------

The derivative ``mdb_core_c16`` holds 16-bit map counts. It has every port, clock, reset, mode and scan chain of
``mdb_core``, the lane ``mdb_lane`` unchanged, and the function of release 1.4 with ECO 2 (Release 1.4) at every port
and register, apart from the map counts, their register range and ``ID``. Its GDS and netlist top cell is
``mdb_core_c16``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``mdb_core`` with ECO 2
     - ``mdb_core_c16``
   * - ``ID``
     - RO, 0x4D444232
     - RO, 0x4D444332. ``ID[7:0]`` is the metal revision byte, as in the base.
   * - Count per DQ and point
     - 8 bits, saturating at 255
     - 16 bits, saturating at 65,535
   * - Map words
     - 0x8000 + 0x400M + 8w + 4h
     - 0x8000 + 0x800M + 8p + 4h
   * - ``MAP_STATUS[21:16]`` saturated
     - a write of map M with a count at 255
     - a write of map M with a count at 65,535

Map read
~~~~~~~~

Map M (0 to 5) occupies byte addresses 0x8000 + 0x800M to 0x8000 + 0x800M + 0x7FC. The read at address
0x8000 + 0x800M + 8p + 4h returns point p = ``{vref, shadow}`` (0 to 255), with h = 0 for DQ 0 and 1 and h = 1 for
DQ 2 and 3:

.. list-table::
   :header-rows: 1

   * - h
     - ``ahb_hrdata[15:0]``
     - ``ahb_hrdata[31:16]``
   * - 0
     - count of DQ 0
     - count of DQ 1
   * - 1
     - count of DQ 2
     - count of DQ 3

For map 5, DQ d is host DQ d + 4. Every other rule of Map read and clear holds, among them the ERROR of a read while
the map is busy or clearing and of any write to the map range. Addresses from 0xB000 to 0xFFFF are in no listed range.

Map accumulation and clear
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each point adds its four per-DQ counts into its own four 16-bit counts, each saturating at 65,535. Points to one point,
to the two points that share a word (shadow codes 2k and 2k + 1) and to other points all count in consecutive cycles,
as in the base. A point is written in the cycle t of Release 1.1, Timing.

A clear writes zeros to all 256 points, two points a cycle: for a ``MAP_CLEAR`` write that starts in cycle s, the
points ``{w[6:4], w[3:0], 0}`` and ``{w[6:4], w[3:0], 1}`` are written in cycle s + 3 + w, for w from 0 to 127. A clear
cut by ``hrst_n`` in cycle c leaves zeros at the points of words 0 to c - s - 3, both points of each, as Release 1.4,
Resets gives for words. A point due to be written in cycle c is written to its own register file alone and sets no
bit (Release 1.1, Resets).

Saturation
~~~~~~~~~~

The write of cycle t sets the saturated bit of map M, under the rule of Release 1.4, Timing, when any of the four
counts of the point written is 65,535. That includes a count that reaches exactly 65,535 and a point that adds 0 to a
count already there. The other point of the word is not looked at. ``STATUS[4]``, ``IRQ_ENABLE[4]`` and ``ahb_irq``
follow a rise as in Release 1.1, Timing.
