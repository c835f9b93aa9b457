MDB core integration notes
==========================

The MDB core is delivered as one hard block, ``mdb_core``, with its four ``mdb_lane`` partitions and six map RAMs
inside. The host-side PHY abuts its north edge, the four DRAM-side PHY nibbles sit on its south edge in PHY order, and
the AHB-Lite fabric reaches its west edge. The PHY's 144-bit loopback and training bus enters on the north edge and
leaves on the south edge. Ports, registers and their behaviour are specified in *MDB core interface*, and the
floorplan and clocking in *MDB core plan*.

Release 1.10
------------

Release 1.10 mends one behaviour of the lane and lays every level out again. After an ``hrst_n`` pulse shorter than one
hclk, every lane's write words keep the stated latency (*MDB core interface*, Write latency), where a lane could start
its slot count one slot early and send every later word one rclk early until its next reset. The outline, the pins and
the pin order of every level are those of release 1.9. For a chip team the change is:

- New views of every level.
- The hclk inputs of ``mdb_core`` (``host_wr_*``, ``host_rd_*``, ``lbt_in``) are repaired for hold to 8 ps more than
  the top's other endpoints, so flat timing of the top with its lanes meets hold at FF there. ``lbt_in`` into its first
  stage now has the top's least setup slack at SS.
- The map flag nets of ``mdb_core`` are routed on M2 to M5, and ECO 2 leaves every net with wire on M6 or above as it
  is in the base, so that ECO 2 changes no frozen layer.

Release 1.8
-----------

Release 1.8 changes one behaviour of the lane and lays every level out again. The ``dramK_`` code ports now keep
their codes through an ``hrst_n`` pulse, and a code send in flight when ``hrst_n`` falls either lands whole or is lost
(*MDB core interface*, Resets of one domain). The sent codes no longer take the hclk reset, so the max-delay exception
on them holds as its reason states (Hand-off views). The outline, the pins and the pin order of the lane, of
``mdb_core`` and of ``mdb_core_c16`` are those of release 1.7. For a chip team the change is:

- New views of every level. The lane's hclk tree is a balanced tree (skew 7.4 ps in the flow), and its registers
  land at 585 to 602 ps at SS in flat timing, mean 591.7 ps, against the 595 ps target.
- Standard cell rows of ``mdb_core`` stop 1.08 um from the register files (0.54 um before), which frees the register
  file pins on M4 from the rails' vias.

Release 1.6
-----------

Release 1.6 keeps the three layouts of release 1.5 byte for byte and adds a derivative top, ``mdb_core_c16``, with
16-bit map counts (*MDB core interface*, Derivative mdb_core_c16). It is a hard block of its own, built from the same
sources with the define ``MDB_C16`` on the sources of ECO 2, and holds the same four ``mdb_lane`` partitions. For a
chip team that takes the derivative in place of ``mdb_core``, the differences are:

.. list-table::
   :header-rows: 1

   * - Item
     - ``mdb_core`` with ECO 2
     - ``mdb_core_c16``
   * - Cell name in the GDS, LEF, Liberty and netlist
     - ``mdb_core``
     - ``mdb_core_c16``
   * - Outline
     - 219.888 x 99.900 um
     - 241.056 x 109.890 um (2.19:1)
   * - Ports, pin sides and pin order
     - as listed in Ports and Budgets
     - the same ports on the same edges and in the same order, spread over the wider and taller edges
   * - Map register files
     - six ``fakeregfile_128x64``
     - twelve, three high in two column pairs in the west block
   * - ``ID``
     - 0x4D444232
     - 0x4D444332
   * - Map counts and read format
     - 8 bits, 0x8000 + 0x400M + 8w + 4h
     - 16 bits, 0x8000 + 0x800M + 8p + 4h, two counts a read
   * - Power in the workload at TT, register files at 5 mW each
     - 97.25 mW
     - 167.9 mW
   * - Standard-cell area of the top
     - 4,413.6 um\ :sup:`2`
     - 5,161.6 um\ :sup:`2`

- Clock: the RAM clock offset covers all 24 register file clock pins (102.5 to 116.7 ps early at SS). The RAM
  branch hangs each column pair's RAM leaves on a buffer of its own. Every other hclk sink, the lane flops included,
  sits at the common insertion of 595 ps at SS, as in the base.
- Supply: the M7 straps keep the base's pitch and run over the derivative's full height. The top's static IR drop is
  1.32%, within its 1.5% share, with twelve register files counted at 5 mW. The figure rests on the typical-only RAM
  view and is an estimate.
- Scan: the chains, their ports and their clock domains are those of the base, with more flops on the top's hclk
  chains. Test patterns must be generated for the derivative.
- Firmware tells the derivative by ``ID[31:8]``. Every map read returns two 16-bit counts, and a full map takes 512
  reads. The recentering controller and every other register behave as in the base with ECO 2.
- Hand-off: ``make handoff`` builds the derivative's views beside the base's under the name ``mdb_core_c16`` (GDS,
  LEF, Liberty at three corners, netlists, SPEF, plain SDC of both modes at three corners, skew schedule and spare
  inventory).

Release 1.5
-----------

Release 1.5 has the function of release 1.4 at every port and register, base and ECO 2 alike, and the lane of
release 1.4 byte for byte. The top is laid out again, with the same outline, pins and pin order, and ECO 2 is made
again on it. Both tops are signed off at 9,600 MT/s. For a chip team the change is:

- Scan enable: the top's ``scan_en`` tree is built in clusters bounded in loads and span at each level, with drivers
  sized for their load and its upper levels on M6 and M7. Its worst pin slew at SS is 131 ps, where release 1.4
  reached 375 ps, and no net of the top exceeds 200 ps (*MDB core plan*, Scan enable tree). Shift timing at 10 ns
  is unchanged.
- Spare flops: the top's 74 spare flops hang on hclk leaves and are balanced with the tree. Each takes the
  synchronized hclk reset, and the 42 scan spares sit on the scan enable tree and a chain, with their data from a
  reset gate of their own. They draw about 110 uW of the clock power at TT, 1.5 uW each, and flat timing counts
  5,564 hclk registers in the top. The hclk skew across the hierarchy is 21.0 ps at SS and 19.7 ps at FF. The lane's spare flops
  still have their clock pins tied, so a fix in the lane that needs a flop must route a new hclk branch there.
- Scan: the top's chains 8 and 9 hold 2,765 flops each, the scan spares included, and chain 10 holds 109. ECO 2 no
  longer changes a chain. Test patterns for chains 8 to 10 must be generated again.
- Masks: ECO 2 changes M2 to M5 and V1 to V4 (``mdb_core.eco2_layers.txt``). V5, M6, V6 and M7 are those of the
  base, and the clock tree is unchanged.
- Timing views: the top's netlist, SPEF and Liberty views are rebuilt. Setup at SS is +31.3 ps in the base and
  +30.0 ps with ECO 2, hold at FF +4.1 ps. The mean hclk leaf arrival at SS is 593.4 ps.

A metal fix on the top follows ``flow/eco2.tcl``:

- Take a spare flop near the logic and the reset gate named after it (``spare_gNN_sdfhx1_K_reset``). Its clock,
  scan enable, chain place and reset are already wired, so the new next state goes on the gate's free input A.
- Take gates by query from the nearest groups, clearing their tie connections, and connect them to the nets found
  by query.
- Join an existing signal at its buffered copy routed lowest and nearest to the new pin, and join a logic cone at
  the input routed lowest, so that no net on M6 or M7 is rerouted.
- Route the changed nets on M2 to M4 by an incremental global route and a detailed route, after removing the wires
  of every changed net of the base, and check that no instance was added, removed or moved.
- Keep a released tie cell on its own net, so that the netlist still lists it.
- Put the RTL and bench changes in ``eco/``, judge the result with a sign-off configuration whose ``[frozen]``
  table keeps the clock tree and lists the unchanged layers, and move the revision byte to the next value.

Release 1.4
-----------

Release 1.4 comes as two layouts of the top, with one lane. The base has the function of release 1.3 at every port
and register, and carries spare cells and a metal revision byte in its base layers. ECO 2 is a change made on the
base in metal and vias alone, the way a fix after tape-out must be made, and it is the top that release 1.4 hands
off. Both are signed off at 9,600 MT/s. For a chip team the change is:

- Registers: ``ID`` reads 0x4D444232. Its low byte is the metal revision, 0x31 in the base and 0x32 with ECO 2, and
  ``ID[31:8]`` stay 0x4D4442. A map's saturated bit, and ``STATUS[4]`` and ``ahb_irq`` through it, now rise only
  from a map that has been cleared since the hclk domain last left reset. Firmware clears every map after each hclk
  reset before it relies on the flags (*MDB core interface*, Release 1.4).
- Spare cells: 33 groups in the top's base layers (638 spares and the 16 tie cells of the revision byte, 79.0 um2,
  1.8% of the cell area) and 14 in each lane (229 cells, 29.0 um2, 1.6%), every standard cell within 25 um of a group
  at the top and 14 um in the lane. ``mdb_lane.spares.txt`` and ``mdb_core.spares.txt`` in the hand-off list every
  spare by instance, cell, group and location, and ``mdb_core.eco2_spares.txt`` the 48 that ECO 2 took. Their inputs
  are tied and their outputs open, and the spare flops' clock pins are tied too (*MDB core plan*, Spare cells and
  metal revision).
- Lane: its cells are those of releases 1.2 and 1.3, none moved, with its spares in the free sites, so its pins,
  abstract and timing views are unchanged in substance. Its final DEF, netlist and GDS now hold the spares.
- Top: the base is laid out again with its spares, with the same outline, pins and pin order. ECO 2 adds, removes,
  moves and resizes no cell, and the fill is untouched.
- Scan: ECO 2 stitches six new hclk flops into chain 8, which grows from 2,744 to 2,750 flops. Chains 9 (2,744) and
  10 (109) and the lanes' chains are those of the base. Test patterns for chain 8 must be generated again, and those
  of the base's layout for chains 8 to 10, since the top was placed again.
- Masks: ECO 2 changes M2 to M7 and the vias V1 to V6 (``mdb_core.eco2_layers.txt``, a comparison of the two GDS
  files by layer). The base layers, V0 and M1 are unchanged.

The next fix after tape-out follows ``flow/eco2.tcl``: load the routed top, start an incremental global route, take
spares by query nearest to the logic they serve (clearing their tie connections), connect them and the revision tie
cells to the nets found by query, hang any spare flop on the hclk leaf that it widens least and stitch it after a
register of its unit, end the incremental route, remove the wires of every changed net of the base, route in detail
and check that no instance was added, removed or moved. The patches of the change go in ``eco/``, a sign-off
configuration with a ``[frozen]`` table judges it, and the revision byte moves to the next value.

Release 1.3
-----------

Release 1.3 is the 9,600 MT/s grade: hclk at 1.2 GHz (833.33 ps) and rclk0 to rclk3 at 600 MHz (1666.66 ps), with
the function of release 1.2 at every port and register and the same port budgets in ps. fclk and the scan shift
clock are unchanged. The core also meets 8,500 MT/s, and the release run times it at both grades. For a chip team the
change is:

- Clocks and constraints: the hand-off SDC of both levels, both modes and three corners is written at the new
  periods. The crossing and reset bounds are one hclk period (833.33 ps), and the scan ports take 20% of their
  clock's period in ``func`` (166.7 ps on hclk, 333.3 ps on rclk). To time the core at 8,500 MT/s, read
  ``constraints/grade_8500.sdc`` ahead of the project constraints.
- Lane: its layout, LEF abstract, netlist and slow and fast Liberty views are those of releases 1.1 and 1.2 byte for
  byte; the typical view differs in two values by 0.06 fs. Its boundary constraints now keep a reserve of 67 ps for
  the clock paths that the top and the lane do not share, so each side of a boundary path takes 368.2 ps.
- Top: every cell is placed and routed anew, with the same outline, pins and pin order, so the LEF abstract keeps
  its size and pins. The RAM offset stays the only scheduled offset (109.8 to 112.1 ps early at SS), and no port
  register is scheduled. The mean hclk leaf arrival is 590.9 ps at SS, 419.9 ps at TT and 322.1 ps at FF, 0.4 ps
  later at SS, 3.9 ps later at TT and 5.9 ps later at FF than in release 1.2 (table under Clocks), which comes out of
  the neighbours' port budgets if they stay aligned to release 1.2.
- Timing views: the top's Liberty views, netlist, SPEF and SDC are rebuilt. At 9,600 MT/s setup at SS is met with
  +38.4 ps at the top and hold at FF with +5.2 ps (run core-signoff-13, and the release run's core-signoff-14 with the same figures).
- Scan: the top's hclk chains are stitched again on the new placement, chain 8 and chain 9 with 2,744 flops each and
  chain 10 with 109, so test patterns for chains 8, 9 and 10 must be generated again. The lanes' chains are those of
  release 1.2.
- Read latency: the limit stays 14 hclk, which is 11.67 ns at 9,600 MT/s.

The views of release 1.3 build with ``make handoff`` on ``main`` at the release commit, and those of release 1.2 at
``10fcfcc``.

Release 1.2
-----------

Release 1.2 lays the top out again from the RTL of release 1.1, with a new hold plan (*MDB core plan*, Hold plan).
The function at every port and register is that of release 1.1. The lane's layout is that of release 1.1 byte for
byte (the release run compares its final DEF), and so are its LEF abstract, Liberty views and netlist, compared with
a rebuild of release 1.1 (``runs/release.rst``, Release 1.1 rebuilt beside it). For a chip team the change is:

- Layout: every cell of the top is placed and routed anew. The outline, the pins and their order, and so the size and
  pins of the top's LEF abstract, are unchanged. Hold cells are now mostly the kit's HB delay cells
  (1,080 of 1,118).
- Clock: the RAM offset stays the only scheduled offset, and no port register is scheduled early or late. The mean
  leaf clock arrival of hclk is 1.7 ps earlier at SS and 4.9 ps earlier at FF (table under Clocks).
- Timing views: the top's Liberty views, netlist, SPEF and SDC are rebuilt. Hold at FF is met with less margin than
  in release 1.1 (+5.9 ps at the top against +14.3 ps, +4.7 ps flat against +12.1 ps), and setup at SS with more
  (+114.8 ps against +76.9 ps), from runs core-signoff-11 and flat-8 of the release run.
- Scan: the top's hclk chains are stitched again, chain 8 with 2,744 flops (2,747 in release 1.1) and chain 9 with
  2,744 (2,741). Chain 10 keeps its 109 flops. The stitch follows the new placement, so test patterns for chains 8,
  9 and 10 must be generated again. The lanes' chains are unchanged.

The views of release 1.2 build with ``make handoff`` on ``main`` at the release commit, those of release 1.1 at
``720af75`` and those of release 1.0 at ``2d133a6``.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO on the top, the map saturation flags (*MDB core interface*,
Release 1.1). The lane is unchanged, byte for byte. For a chip team the change is:

- Registers: ``MAP_STATUS[21:16]`` saturated (RO), ``STATUS[4]`` map_saturated (W1C) and ``IRQ_ENABLE[4]``, which now
  routes ``STATUS[4]`` to ``ahb_irq``. Firmware that wrote 1 to ``IRQ_ENABLE[4]`` under release 1.0 gets that
  interrupt now. An interrupt handler clears ``STATUS[4]`` before it reads ``MAP_STATUS``.
- Scan: six new hclk flops in chain 8, which grows from 2,741 to 2,747 flops. Test patterns of release 1.0 for
  chain 8 must be generated again. The other ten chains are unchanged.
- Layout: 289 cells added in free sites of the top, none of the released cells moved or removed, ports, pins, pin
  order and outline unchanged, 485 released nets routed again. The LEF abstract of the top is the same in size and
  pins.
- Timing views: the top's Liberty views, netlist, SPEF and SDC are rebuilt from the ECO'd layout. No port register
  changed, and the worst port paths keep their slack within 1 ps. The lane's views are those of release 1.0.

The views of release 1.1 build with ``make handoff`` at commit ``720af75``, and those of release 1.0 at ``2d133a6``.

Hand-off views
--------------

``make handoff`` builds the views of both levels in ``build/handoff`` from the final layouts, the ECO'd top for
release 1.1, and ``make check-handoff`` reads them back. ``make signoff`` runs both after the sign-off runs of the
levels. The views are built, never kept in the repository. The views of release 1.0 come from ``make signoff
SIGNOFF_FLAGS=--release`` at commit ``2d133a6`` (run handoff-4 of release-1, ``runs/release.rst``), and those of
release 1.1 from the release run of ``runs/release.rst``, Release 1.1.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
     - Rests on
   * - GDS
     - ``mdb_core.gds``, ``mdb_lane.gds``
     - KLayout merge of the final DEF with the kit's cell layouts (``flow/gds_merge.py``)
     - Final layout. The top holds the lane layout four times and leaves the RAMs as empty references.
   * - LEF
     - ``mdb_core.lef``, ``mdb_lane.lef``
     - abstract stage on the final database (``flow/abstract.tcl``)
     - Pins, supply pins, and obstructions over every layer used (lane M1 to M5, top M1 to M7)
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing-model stage (``flow/timing_model.tcl``), one corner a session, from the func constraints without port
       drivers
     - Final netlist, the flow's extraction, propagated clocks. The top's views rest on the lane's.
   * - Netlist
     - ``LEVEL.v``, ``LEVEL_pg.v``
     - final stage, without and with supply pins
     - Final layout, taps and fillers left out
   * - SPEF
     - ``LEVEL.spef``
     - OpenROAD's extraction of the final DEF (``flow/handoff_spef.tcl``)
     - The kit's rule set with the platform's via resistances, extracted as sign-off extracts. The kit has one rule
       set, so one file serves SS, TT and FF.
   * - SDC
     - ``LEVEL.MODE.CORNER.sdc`` for ``func`` and ``shift`` at ``ss``, ``tt`` and ``ff``
     - written by OpenSTA after it reads the final DEF, the hand-off SPEF and the project constraints
       (``flow/handoff_sdc.tcl``)
     - Port budgets as numbers for that corner and this layout
   * - Skew schedule
     - ``mdb_core.skew_schedule.txt``
     - skew schedule report on the final layout (``flow/skew_schedule.tcl``)
     - Extracted parasitics at SS and FF

The project constraints give each port budget against the clock arrival at the register nearest the mean leaf
arrival, which a helper script of the sign-off tool finds. The hand-off constraints need no helper. Each corner's file
holds that register's arrival at its corner in the port delays, the late arrival in every maximum delay and the early
one in every minimum delay, added to input delays and taken off output delays. A file therefore holds only at its own
corner and for this layout. The reason of each exception stands in a comment block at the head of each file.

The kit's clock gate (``ICGx1``) has a condition on its arc from ``CLK`` to ``GCLK``. OpenSTA disables the arc under
that condition once shift mode holds ``SE`` at 1, and every register behind a clock gate then goes unclocked. A
chip team that times shift mode in OpenSTA must read the kit's sequential Liberty with that condition taken out, as
sign-off does and as ``make check-handoff`` does.

``make check-handoff`` reads each abstract back in the layout tool and each Liberty view in the timer, and compares
their pins with the netlist's ports and the abstract's size with the layout. It reads each SDC file in a plain OpenSTA
session with the final netlist, the hand-off SPEF and the corner's Liberty. The read must give no message, and the worst
setup and hold slack must agree with the sign-off run of the same mode and corner within 0.5 ps. In release-1 all 24
figures agreed to 0.1 ps. ``make
check-handoff-bad`` shows the check failing on an abstract with a renamed pin, on constraints that name a missing port
and on constraints with a shorter hclk period.

Every exception of the hand-off constraints and its reason:

.. list-table::
   :header-rows: 1

   * - Exception
     - Level and mode
     - Reason
   * - ``scan_en`` and ``scan_mode`` held at 0 (1 in shift)
     - both levels
     - The mode is set by these pins.
   * - ``set_max_delay`` of one hclk period from the resets, no hold check
     - both levels, func
     - Resets are asserted asynchronously and released through the reset synchronizers of each level. The release
       must reach every synchronizer within one hclk period.
   * - ``set_max_delay`` of 8 ns from the resets, no hold check
     - both levels, shift
     - With the synchronizers bypassed the resets are tester inputs, given the shift period less the tester's 2 ns.
   * - ``set_max_delay`` of one hclk period between ``hclk`` and ``rclk`` at the first synchronizer stages, no hold
       check
     - ``mdb_lane``
     - Pointers, flags, the code handshake, quasi-static settings and the reset of each domain cross through two-flop
       synchronizers. The bound keeps the bits of a Gray pointer within one source cycle.
   * - ``set_max_delay`` of one hclk period from the read and write FIFO entries, no hold check
     - ``mdb_lane``
     - An entry is read only after the synchronized write pointer shows it.
   * - ``set_max_delay`` of one hclk period from the sent codes to ``rclk``, no hold check
     - ``mdb_lane``
     - The codes stay still from the send toggle until its acknowledge, and ``rclk`` loads them only after the
       synchronized toggle.
   * - ``set_max_delay`` of one hclk period between ``fclk`` and ``hclk`` at the first synchronizer stages, no hold
       check
     - ``mdb_core``
     - The bridge request and acknowledge, the reset state of each side and the interrupt cross through two-flop
       synchronizers.
   * - ``set_max_delay`` of one hclk period from the bridge request fields and answer, no hold check
     - ``mdb_core``
     - Each is held until the other side has taken it on its synchronized handshake.

The map RAMs (``fakeregfile_128x64``) come with a LEF and a typical Liberty view only, and with no layout. The GDS
leaves them as references that the chip flow must fill. Timing through them rests on the typical view with a 10% derate
and is an estimate.

The top is timed against the lane's Liberty views, which give ``hrst_n`` and ``rrst_n`` one recovery figure each,
against ``hclk`` and ``rclk``, and no removal check. Each figure is a single number taken with an ideal edge (0 ps slew)
at the lane pin, while the recovery check behind the pin grows with the slew that the pin receives. At SS ``hrst_n``
needs 64 ps in the view, 75 ps at a 28 ps slew and 129 ps at the pin's 320 ps transition limit, so the view can be 65 ps
optimistic there and 35 ps on ``rrst_n``. No top can keep these slews below the 0 ps that the view assumes, so the lane
reset pins are signed off by the flat timing run instead, which times every recovery and removal check behind them
through the lane netlist at the slew the top delivers. A level that times the lanes from their views alone must keep
that margin on these pins.

The core routes and carries its supply on M1 to M7, so chip routing over it must stay on M8 and above.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin edge
     - Insertion to the core's flops
     - Neighbours that must align
   * - ``hclk``
     - 833.33 ps (941.18 ps at 8,500 MT/s)
     - north, north of centre
     - mean leaf arrival below
     - host PHY and ``lbt_`` neighbours
   * - ``rclk0`` to ``rclk3``
     - 1666.66 ps (1882.35 ps at 8,500 MT/s)
     - south, under lane K
     - in the Liberty view
     - DRAM-side PHY of nibble K
   * - ``fclk``
     - 4.0 ns
     - west
     - mean leaf arrival below
     - AHB-Lite fabric

The clocks are asynchronous to each other, and the chip need not balance one against another. All hclk sinks of the
core, the lane flops included, sit at a common insertion of 595 ps at SS, apart from the scheduled RAM offset, which
stays inside the core. *MDB core plan* (Clock tree and skew schedule) gives the schedule as measured.

.. list-table:: Mean leaf clock arrival from the clock pin, release 1.3 (runs core-signoff-13 and core-signoff-14)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``hclk``
     - 590.9 ps
     - 419.9 ps
     - 322.1 ps
   * - ``fclk``
     - 86.7 ps
     - 60.5 ps
     - 46.5 ps

In release 1.2 the figures were 590.5, 416.0 and 316.2 ps for hclk and 92.7, 65.1 and 50.3 ps for fclk (run
core-signoff-11). In release 1.1 the figures were 592.2, 419.4 and 321.1 ps for hclk and 93.2, 65.4 and 50.2 ps for fclk (run
eco1-signoff-1), and in release 1.0 the hclk figures were 591.8, 419.1 and 320.8 ps (run core-signoff-6). A neighbour
aligned to release 1.1 sees the hclk arrival of release 1.2 1.7 ps earlier at SS and 4.9 ps earlier at FF, which
comes out of its port budgets.

Port budgets count from the mean arrival of the core's leaf clock, not from its clock pin. Each neighbour must
therefore clock its I/O registers from a clock aligned with the core's leaf clock at each corner. For hclk this
applies to the host PHY, to the source of ``lbt_in`` on the north side and to the receivers of ``lbt_out`` on the
south side. Their clock must reach their I/O registers at the arrival in the table and track it from SS to FF. Any
difference comes out of the port budget of that interface. A delay matched at SS alone would be 271 ps late at FF,
and a neighbour clocked from the core's hclk pin would be off by the whole insertion, more than half a period at SS.
In both cases its setup or hold with the core fails although the core signs off.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Requirement
     - First access after release
   * - ``hrst_n``
     - hclk, top and lanes
     - Asserted at any time, released at any time. The core synchronizes the release.
     - Host requests are taken from the first cycle. Writes are dropped until the lanes are ready, ``2 * L + 4``
       hclk after the code acknowledge, and reads return ``host_rd_valid`` = 0 until their rank has resynchronized.
       No register access starts before cycle n0 + 41. ``lbt_out`` is zero until two cycles after the release.
   * - ``rrst0_n`` to ``rrst3_n``
     - rclk of lane K
     - As ``hrst_n``
     - Writes to the rank of lane K are dropped until lane K is ready, and reads of that rank return
       ``host_rd_valid`` = 0 until the rank has resynchronized.
   * - ``ahb_hresetn``
     - fclk, AHB slave and bridge
     - Released on an ``fclk`` edge, timed as an AHB input
     - An address phase in the first fclk cycle with ``ahb_hresetn`` = 1 is taken and served, with one wait state
       more than usual.

Each reset can be applied alone, with the others running. The cycles in the table are defined in *MDB core
interface* (Resets of one domain, Rank read state, Loopback and training bus), with ``L`` = ``LANE_TIMING.phy_latency``
and n0 the first cycle after the hclk domain leaves reset. The host must also leave the read gap that the interface
requires after a lane reset or a read overflow.

DRAM-side PHY
-------------

The DRAM-side PHY of each nibble must meet these requirements, which *MDB core interface* gives in full (Lane read
path, Lane write path, Write bit-slip):

- Write levelling is trained again after every reset of the lane's rclk domain or of the hclk domain. Between resets
  each word leaves a lane at a fixed schedule, and the two lanes of a rank keep one offset below one rclk, but a
  reset can move that offset by up to one rclk.
- ``dramK_wr_valid`` marks every cycle of write data, including the tail cycle that follows a burst when any DQ has
  a non-zero write slip. The PHY drives the DQ for every such cycle.
- The two nibbles of a rank deliver each read word within 2 rclk of each other (``dram0_`` with ``dram1_``,
  ``dram2_`` with ``dram3_``).
- In the cycle before each run of ``dramK_rd_valid`` = 1, the PHY presents on ``dramK_rd_data`` and
  ``dramK_rd_shadow`` the samples of the UIs that precede the burst, since a read slip takes the first word's low
  UIs from that cycle.
- rclkK runs without a stop between resets of lane K. Its phase may wander against hclk by up to the margins of the
  plan's drift table (5.6 ns early and about 26 ns late at the default ``wr_latency`` of 4), counted from the lane's
  last reset, and no sustained frequency offset is allowed. Beyond the early margin words can leave late, and each late word sets ``LANE_STATUS.wr_late``.

Port budgets
------------

Budgets are the external delay outside the core, counted from the mean leaf clock arrival. Minimum delays are 0.
Every port is modelled as driven by ``BUFx4_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input
     - Output
     - Load
   * - ``host_``
     - north
     - ``hclk``
     - 330 ps
     - 330 ps
     - 5 fF
   * - ``dramK_``
     - south, under lane K
     - ``rclkK``
     - 750 ps
     - 420 ps
     - 5 fF
   * - ``lbt_in``, ``lbt_out``
     - north in, south out
     - ``hclk``
     - 470 ps
     - 470 ps
     - 5 fF
   * - ``ahb_``
     - west
     - ``fclk``
     - 1.8 ns
     - 1.8 ns
     - 10 fF
   * - ``scan_``
     - west
     - shift clocks
     - 2.0 ns in ``shift``
     - 2.0 ns in ``shift``
     - 5 fF

Scan chains
-----------

The core has 11 scan chains on ``scan_in[10:0]`` and ``scan_out[10:0]``, with ``scan_en`` and ``scan_mode``. Shift
runs at 10 ns on the clock of each chain. Chains 2K and 2K + 1 are lane K's hclk and rclk chains, 8 and 9 are the
top's hclk chains and 10 is the fclk chain. In ``scan_mode`` the reset synchronizers are bypassed, so the test
controller drives the reset ports directly. In ``func`` both ``scan_en`` and ``scan_mode`` must be 0. The lengths below
are those of the final netlists of release 1.4 with ECO 2, through which the release run shifted a pattern on every
chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
   * - 0, 2, 4, 6
     - ``hclk``
     - 1,978 each
   * - 1, 3, 5, 7
     - ``rclk0`` to ``rclk3``
     - 1,063 each
   * - 8
     - ``hclk``
     - 2,750 with ECO 2 (2,744 in the base of release 1.4 and in releases 1.2 and 1.3, 2,747 in release 1.1, 2,741
       in release 1.0)
   * - 9
     - ``hclk``
     - 2,744 (2,741 before)
   * - 10
     - ``fclk``
     - 109

Loopback and training bus
-------------------------

``lbt_in[143:0]`` enters on the north edge and ``lbt_out[143:0]`` leaves on the south edge, two hclk later. The two
pipeline stages belong to the core, and the latency is fixed at two cycles. The first stage stands at the north edge
under the ``lbt_in`` pins and the second in the south margin above the ``lbt_out`` pins, so the bus crosses the die
between the two stages, on M6 and M7 over the lanes. Both stages are zero while the hclk domain is in reset. The
source on the north side and the receivers on the south side are hclk neighbours and fall under the clock alignment
requirement above.

Power
-----

The supply pins are the core's M7 straps. They run north to south over the full height of the core area, from
y = 0.53 um to 99.37 um, and come in VSS and VDD pairs at a 10.8 um pitch. Inside, the top grid on M6 and M7 feeds the
lanes' M5 straps and the RAMs' M4 pins.

.. list-table:: M7 supply straps
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Centre of the first
     - Centre of the last
     - Pitch
   * - ``VSS``
     - 21
     - 0.544 um
     - x = 3.432 um
     - x = 219.432 um
     - 10.8 um
   * - ``VDD``
     - 20
     - 0.544 um
     - x = 4.072 um
     - x = 209.272 um
     - 10.8 um

The first VSS strap stands 3.0 um east of the west core edge (x = 0.432 um), and each VDD strap follows its VSS strap
at 0.096 um spacing. The chip must connect every strap from M8, with connections spread along its height. Our IR-drop
analysis treats each strap as an ideal supply over its full length, so fewer or sparser connections raise the drop
inside the core above the figures below.

The static IR-drop limit of 3% per rail is shared out between the levels, since their drops add, with 1.5% in the
lanes and 1.5% at the top. Each level is fed over its own supply pins on its top layer (M5 for the lane, M7 for the
top), because the specification gives no bump or pad positions. Drop in the chip grid up to the M7 straps is not
included and must be budgeted by the chip. Each map RAM is counted at 5 mW, and the six sit together in the west part
of the core.

.. list-table:: Static IR drop, worst rail
   :header-rows: 1

   * - Level
     - Drop
     - Share
     - Worst point
     - Run
   * - Top
     - 8.71 mV (VSS)
     - 1.24%
     - at ``u_map5``'s RAM
     - core-signoff-6, and eco1-signoff-1 for release 1.1
   * - Lane
     - 0.80 mV (VDD)
     - 0.11%
     - at an hclk leaf buffer
     - lane-signoff-8

The top's figure rests on the typical-only RAM view and is an estimate. Since the drops add, the sum of the two levels'
worst points on one rail, 1.35% on VSS, bounds the drop at any cell of the core. The bound is pessimistic,
because the two worst points lie in different parts of the die. The core's power at the workload activity is reported
with its sign-off run.

Routing and keep-outs
---------------------

- Each lane owns M1 to M5 over its whole outline. Its abstract closes every layer that it uses, so the top routes
  over the lanes on M6 and M7 only.
- The top routes signals on M2 to M7 and carries its supply straps on M6 and M7 over the whole die. No layer up to
  M7 is free over the core, so chip routing over it must stay on M8 and above.
- The 144 long nets of the loopback bus between its two stages are held to M6 and M7, so they pass over the lanes and
  leave the channels to the top's own north-south traffic.
- Signal pins sit on M5 on the north and south edges and on M4 on the west edge, at least 1.0 um from a corner. The
  east edge has no signal pins.

The layer limits and margins are set in the flow's settings of each level (``flow/mdb_core.tcl``,
``flow/mdb_lane.tcl``).

Limits of the views
-------------------

.. list-table::
   :header-rows: 1

   * - View
     - Limit
     - Consequence for the chip
   * - Map RAM, ``fakeregfile_128x64``
     - Typical Liberty only, timed with a 10% derate, and no layout
     - Every figure through the RAMs is an estimate, IR drop and power included. The chip flow fills the RAM
       references in the GDS.
   * - Lane Liberty, reset pins
     - One recovery figure each for ``hrst_n`` and ``rrst_n``, taken at an ideal edge, and no removal check
     - The view can be optimistic at SS by up to 65 ps on ``hrst_n`` and 35 ps on ``rrst_n``. A level that times
       the lanes from the views must keep that margin on these pins, or time the lane netlist flat.
   * - Top Liberty, reset pins
     - One recovery figure each for ``hrst_n`` and ``rrst0_n`` to ``rrst3_n`` against its clock, the worst arrival
       plus check over all paths at that corner, taken at an ideal edge, and no removal check. Paths into the lanes
       rest on the lane views' figures.
     - At SS the view asks 309.5 ps on ``hrst_n`` and 86.4 to 88.0 ps on ``rrst0_n`` to ``rrst3_n`` before the clock
       edge at the core's pins (run handoff-3). The figures rest on the lane views, so the lane margin above applies
       to them too.
   * - SPEF of both levels
     - One extraction with the kit's single rule set, read at SS, TT and FF alike
     - Wire delay does not follow the corner. The sign-off runs report the same wire capacitance at every corner
       (42.88 pF top, 7.45 pF lane).
   * - Liberty of both levels
     - Written from the flow's own extraction, which is not sign-off's and not the hand-off SPEF
     - Timed with an extraction by the same tool, the lane read 174.1 ps of setup slack at SS against sign-off's
       180.7 ps (run handoff-1). The flat timing run reads the flow's extraction too. The difference per arc was not
       measured.
   * - Liberty of both levels
     - Exceptions with ``-through`` or ``-to`` inside the level are not kept in the model
     - The top's timing model does not carry the crossing bounds inside the top. They are met in the top's own
       sign-off run.
   * - SDC of both levels
     - Port delays hold the reference register's arrival of one corner and this layout
     - A file serves only its own corner, and a new layout needs new files.
