ECO 1: map saturation flags
===========================

Release 1.1 adds a saturation flag to each pass map, ``STATUS[4]`` and its interrupt enable (*MDB core interface*,
Release 1.1). The change is made as a functional ECO on the routed top of release 1.0, ``build/mdb_core/final.odb``,
whose final DEF the release's RTL and scripts rebuild byte for byte (``signoff/release-1.0.sha256``). The RTL and
bench changes are ``eco/eco1/rtl.patch`` and ``eco/eco1/tb.patch``, which make applies to copies in
``build/eco1``. The ECO itself is ``flow/eco1.tcl``, one stage of 55 s on 8 threads, and the ECO'd top is judged by
``signoff/mdb_core_eco1.toml``. Runs eco-1 to eco-6 are the ECO stage as it was mended, eco1-signoff-1 is the whole
sign-off of eco-6 and flat-6 the own checks on it. The release run of release 1.1 (``release.rst``) rebuilt the same
layout from a clean checkout.

Cells added
-----------

The patched RTL takes each flag at the map RAM's write port, behind the accumulator, so the accumulate loop keeps its
depth and its loads. The ECO follows the RTL's function register for register, and the new cells are found and
connected by query from the register and RAM pin names of the released netlist.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - What it does
   * - Byte match, per map
     - 6 x 20
     - ``AND4`` and ``AND5`` on the RAM write data of each byte, the fifth input taking the written half from the
       ``acc_half`` register, then ``AO22`` and ``OR4`` over the eight bytes, and an inverter for the upper half
   * - Flag, per map
     - 6 x 9
     - the write enable (``AND2``), the start of a clear (inverter and ``OR2`` on ``map_clear_start`` and
       ``clearing``), the next state (``OA211``), the flag register ``u_mapM.saturated`` (``SDFHx1``) with the
       inverter of its output, and the rise term for ``STATUS[4]`` (``AND3``)
   * - ``STATUS[4]`` set
     - 3
     - two ``AO222`` over the six rise terms and an ``AO221`` that joins them, out of reset, to the old next state
   * - ``MAP_STATUS`` read
     - 10
     - the decode of a top read of ``MAP_STATUS`` (inverters, ``NOR3``, ``AND3``), with the far-access term read off
       the D pin of ``far_wait[0]``, and one ``AO21`` per flag into ``bus_rdata[21:16]``
   * - Repair
     - 102
     - buffers on 79 changed or new nets, for wire length and slew; the two repairs also resized 47 new cells
   * - Total
     - 289
     - against the change's own estimate of 192 cells (at most 384)

The estimate is ``scripts/eco_estimate.tcl`` on the patched synthesis: the six new registers, the 41 cells whose value
depends on them and the 145 that feed only the change (``build/mdb_core_eco1/reports/eco1_estimate.txt``).
Synthesis of the patched RTL as a whole gave 21,976 cells against the released 22,342, so the difference of the two
syntheses says nothing about the change.

Every released cell was fixed while the new cells were legalized in the sites that the fillers left, so none moved.
The new flag registers hang on the clock leaf and scan enable net of the nearest register of their own map, and each
follows that register in scan chain 8, which grows from 2,741 to 2,747 flops. 485 released nets gained or lost a pin
and were routed again by the incremental global and detailed router; the rest of the wiring stayed.

What failed on the way
----------------------

- eco-1 stopped at the scan chain: the register nearest the first flag ended its chain. The neighbour is now the
  nearest register that has a successor in its chain. The next attempt stopped at fixing the released cells, since
  the layout tool's database calls refuse the status ``FIXED``; ``FIRM`` holds them as well. The chain report keeps
  the database's escaped names.
- eco-2 routed clean (0 opens and 0 DRC in sign-off, frozen checks passed), but equivalence failed on
  ``bus_rdata[16]`` to ``[21]``. The read term left out the far-access condition, which only register states that
  no run reaches can show, and the proof compares next states over all states. The term now takes the condition from
  the D pin of ``far_wait[0]``. ``STATUS[4]`` and the flags proved equal at once.
- eco-3 passed every sign-off check but the record, with setup at 46.5 ps against 77.6 ps in release 1.0: the
  ``AO21`` read cells stood at the centre of their drivers, half of them far off in the map block. They, and the
  ``STATUS[4]`` cells, now stand at their registers.
- eco-4 held setup repair to sizing and buffering, since its other moves rebuild the new logic and may touch the
  clock tree. The path from a map to ``STATUS[4]`` then missed by 22.4 ps, through the clearing tree that gates the
  RAM write data:

  ::

      u_map2.clearing (clock 626.4 ps)      -> seven buffers of the clearing tree        1069.5 ps
      u_map2.u_ram._100_ (write data gate)                                           1112.7 ps
      AND5, AO22, OR4, AND2, AND3, 2 buffers, OR3, OA21, OR2 -> status[4]/D          1525.5 ps
      slack -22.4 ps

- eco-5 took the rise terms apart (``AND3`` of the write enable, the low flag and no clear start near the map,
  ``AO222`` and ``AO221`` at the status register), leaving the byte match as the only late input, and reached
  +23.7 ps. The worst path then came through the write mask, whose 32-pin tree adds about 75 ps.
- eco-6 takes the written half from the ``acc_half`` register instead of the mask. The two differ only while the
  map clears, when the write data is zero. Setup came back to +74.5 ps in the flow and +76.9 ps in sign-off.

Before and after
----------------

Release 1.0 figures are those of release-1 (lane-signoff-9, core-signoff-7, flat-5). Release 1.1 figures come from
eco1-signoff-1 and the own checks on the ECO'd top (flat-6), which the release run repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Top setup at SS, sign-off
     - +77.6 ps
     - +76.9 ps
   * - Top hold at FF, sign-off
     - +14.3 ps
     - +14.3 ps
   * - Flat setup at SS, hold at FF
     - +78.7 ps, +12.1 ps
     - +74.5 ps, +12.1 ps
   * - Map loop setup at SS
     - +108.8 ps
     - +109.5 ps
   * - Hold at the RAM inputs at FF
     - +34.6 ps
     - +35.2 ps
   * - hclk skew at SS and FF
     - 30.1 ps, 28.4 ps
     - 30.8 ps, 29.3 ps
   * - RAM clock offset at SS and FF
     - 105.8 to 107.7 ps, 59.9 to 61.6 ps
     - 105.4 to 107.2 ps, 59.6 to 61.4 ps
   * - Hold buffers of the top at FF
     - 7.65% (367.82 of 4,808.95 um2)
     - 7.60% (367.82 of 4,838.34 um2)
   * - SLVT cells of the top
     - 3.73%
     - 3.74%
   * - Power, workload at TT
     - 90.27 mW
     - 90.28 mW
   * - Static IR drop of the top, VDD and VSS
     - 1.23%, 1.24%
     - 1.23%, 1.24%
   * - Top cells, final netlist
     - 35,763
     - 36,052

The flag costs the map loop nothing: its slack moved by +0.7 ps with the routing around it. In sign-off the worst
setup path of the top is still the ``lbt_in`` port path of release 1.0, 0.7 ps tighter; in the flow's own timing the
new path from a map's write data to ``STATUS[4]`` is the worst, at +74.5 ps. Sign-off counts 922 nets whose wiring
changed, the 485 released nets that the ECO touched, the new nets and the nets that the router moved beside them.
The DRC deck's unjudged markers in the rules that stock blocks break too went from 34,216 to 34,393 in the same 44
windows.

The routed ECO'd top (``pictures/mdb_core_eco1_route.png``, drawn by ``flow/image.tcl`` from the final DEF and
reduced to 64 colours) looks as the top of release 1.0: the new cells take 29.4 um2 in sites that fillers
held.

Bench on broken RTL
-------------------

``make bench-eco1-bad`` applies each of the 14 cases ``tests/cases/eco1_*.sed`` to a copy of one file of the patched
RTL and runs the bench tests that the case names. In the CI run at ``03b57e9`` it caught twelve, each by the first
failing check shown here, and the two listed misses were not caught, as listed::

    eco1_flag_never_set, map_forward: ... MAP_STATUS 00000010 read from cycle 77508, in which map 4 wrote 255, expected 00100010
    eco1_flag_late, map_forward: ... MAP_STATUS 00000010 read from cycle 77508, in which map 4 wrote 255, expected 00100010
    eco1_flag_early, map_forward: ... MAP_STATUS 00300030 read from cycle 77797, before map 5 wrote 255, expected 00100030
    eco1_flag_kept_at_clear, map_forward: ... MAP_STATUS 003f0000 with every map cleared, expected 00000000 under mask ffffffff
    eco1_rise_when_set, map_forward: ... ahb_irq 1 at fclk edge 18293, but the hclk interrupt register was 0 in cycle 77739
    eco1_w1c_wins, map_forward: ... ahb_irq 0 at fclk edge 18440, but the hclk interrupt register was 1 in cycle 78364
    eco1_status_bit_missing, map_forward: ... ahb_irq 0 at fclk edge 18240, but the hclk interrupt register was 1 in cycle 77514
    eco1_irq_enable_ignored, host_resets: ... ahb_irq 0 at fclk edge 14712, but the hclk interrupt register was 1 in cycle 62520
    eco1_irq_kept_at_reset, host_resets: ... ahb_irq 1 at fclk edge 14586, but the hclk interrupt register was 0 in cycle 61984
    eco1_map_status_rotated, map_forward: ... MAP_STATUS 00080010 read from cycle 77508, in which map 4 wrote 255, expected 00100010
    eco1_lane_flags_swapped, map_forward: ... MAP_STATUS 002b0000 after map 2 saturated, expected 00270000 under mask ffffffff
    eco1_map1_lane_reset, lane_resets: ... MAP_STATUS read in the first cycle after the lane 1 reset: error 0, data 000d000f
    eco1_flag_cleared_late: listed miss, not caught
    eco1_rise_against_clear: listed miss, not caught
    bench-eco1-bad: 14 broken copies, 2 listed misses, every other one caught

The two misses are reasoned, not proved: a flag cleared one cycle after its clear starts differs only in cycle s + 3
of a ``MAP_CLEAR`` write that starts in cycle s, which a read would show only if it started two hclk cycles after
that write, while accesses start at least one fclk (4.25 hclk) apart; and ``STATUS[4]`` raised by a point written in
the cycle in which its map's clear starts needs a case that cannot occur, since a clear is refused while its map is
busy. A first run of the target, before the two were listed, failed on them. One line a case is shown; the case
``eco1_irq_enable_ignored`` failed both of its tests.

Not run or not judged
---------------------

- The floorplan check reads the released placement, since the ECO changes no floorplan; the placement of the new
  cells is judged by the sign-off command's placement and frozen checks.
- A run of a map before its first clear leaves ``STATUS[4]`` unknown in four-state simulation, where the bench
  accepts an unknown value (*MDB core interface* leaves the counts undefined then).
