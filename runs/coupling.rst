Coupling of the top's reset, scan enable, clock and lane input nets
===================================================================

Release 1.3 turned the router's crosstalk cures off at the top's global route (Speed grade of 9,600 MT/s, section
"Repair at the global route"). By the router's notes the same setting also ends the cures of reset nets, of inputs of
blocks and of wires over blocks, and neither the flow nor the sign-off command analyses glitches. We measured how
much of the capacitance of these nets is coupling in the sign-off parasitics of both releases' tops. This is a
reading of existing files only. No layout was run.

Method
------

``scripts/coupling_share.py`` reads one SPEF and the final netlist of the same layout. In each ``*D_NET`` section a
``*CAP`` entry with two nodes counts as coupling of the net whose section it is in, and one with a single node counts
as ground. Values are scaled by the file's ``*C_UNIT`` (1 PF in all four files) and given in fF. The share of a net
is its coupling over its total capacitance (coupling plus ground). The share of a class is its summed coupling over
its summed total. Median and 90th percentile are taken by nearest rank over the nets of a class.

The script stops with exit status 1 when a line cannot be parsed, a section is cut, a section's capacitors miss its
``*D_NET`` total by more than 0.01%, the SPEF and netlist disagree on the pins of any net, a net of two pins or more
has no section, a traced net has no section, or a class is empty. Both releases passed these checks with every net
matched (34,997 nets in release 1.2 and 31,515 in release 1.3). The only netlist nets without a section are 19 and 16
buffer outputs and wires with one pin or none.

The classes are traced from the netlist and take each net once, in this order:

- Clock nets: the hclk, rclk0 to rclk3 and fclk trees, from their ports through buffers, inverters and clock gates
  to the sinks. Every ``clknet_*`` net of both tops falls in this class, and the sinks are the clock pins of every
  register, RAM and lane.
- Synchronized reset nets: from the output gate ``u_out`` of every reset synchronizer through buffers and inverters
  to the logic that it resets. The script finds a synchronizer by the four kit cells of the ``reset_sync`` wrapper,
  and both tops hold one, ``u_hrst_sync``.
- Reset port nets: the trees of ``hrst_n``, ``ahb_hresetn`` and ``rrst0_n`` to ``rrst3_n`` through buffers and
  inverters. The lanes take ``hrst_n`` and their own ``rrst_n`` from these ports and synchronize them inside, so
  these nets are kept apart from both the synchronized resets and the lane inputs.
- Scan enable: the net of ``scan_en`` and its buffer tree.
- Nets into the lanes: every other net on an input pin of ``u_lane0`` to ``u_lane3``.
- Other signal nets: the rest, as the reference.

The SS, TT and FF files of each release are byte for byte the same, and sign-off's extraction defines a single
process corner. We ran SS and FF for both releases, and the figures at FF equal those at SS. The
extraction grounds coupling capacitors under 0.1 fF (its log at SS), so the smallest couplings count as ground in
both releases. The lane is release 1.2's layout in both releases, so its own nets do not differ and were not
measured. "All signal nets" below means every net of the top.

Results
-------

.. list-table:: Coupling share by class at SS and FF, release 1.2 (cures on) against release 1.3 (cures off)
   :header-rows: 1

   * - Class
     - Nets, 1.2
     - Nets, 1.3
     - Share of class, 1.2
     - Share of class, 1.3
     - Median, 1.2
     - Median, 1.3
     - p90, 1.2
     - p90, 1.3
     - Max, 1.2
     - Max, 1.3
   * - Clock nets
     - 704
     - 433
     - 26.3%
     - 26.6%
     - 22.7%
     - 22.6%
     - 33.7%
     - 34.7%
     - 66.0%
     - 50.8%
   * - Synchronized reset nets
     - 169
     - 129
     - 58.2%
     - 57.8%
     - 56.4%
     - 55.8%
     - 71.3%
     - 69.4%
     - 78.9%
     - 74.7%
   * - Reset port nets
     - 32
     - 28
     - 59.3%
     - 61.0%
     - 34.3%
     - 31.2%
     - 68.2%
     - 66.3%
     - 79.0%
     - 73.6%
   * - Scan enable
     - 533
     - 248
     - 44.7%
     - 42.7%
     - 42.3%
     - 40.3%
     - 64.8%
     - 56.0%
     - 82.9%
     - 72.1%
   * - Nets into the lanes
     - 708
     - 708
     - 57.9%
     - 59.8%
     - 42.5%
     - 36.3%
     - 66.2%
     - 68.0%
     - 82.6%
     - 83.1%
   * - Other signal nets
     - 32,851
     - 29,969
     - 58.0%
     - 57.7%
     - 46.3%
     - 43.9%
     - 69.6%
     - 67.5%
     - 91.6%
     - 91.6%
   * - All signal nets
     - 34,997
     - 31,515
     - 56.6%
     - 56.4%
     - 45.8%
     - 43.4%
     - 69.4%
     - 67.4%
     - 91.6%
     - 91.6%

.. list-table:: Coupling in fF by class at SS and FF, summed and per net
   :header-rows: 1

   * - Class
     - Sum, 1.2
     - Sum, 1.3
     - Median, 1.2
     - Median, 1.3
     - p90, 1.2
     - p90, 1.3
     - Max, 1.2
     - Max, 1.3
   * - Clock nets
     - 320.2
     - 322.6
     - 0.25
     - 0.46
     - 0.99
     - 1.85
     - 8.84
     - 8.51
   * - Synchronized reset nets
     - 392.6
     - 398.3
     - 1.82
     - 2.31
     - 4.78
     - 7.96
     - 8.39
     - 11.38
   * - Reset port nets
     - 30.5
     - 36.1
     - 0.20
     - 0.06
     - 3.31
     - 3.82
     - 6.97
     - 10.81
   * - Scan enable
     - 743.2
     - 678.6
     - 1.01
     - 1.49
     - 3.18
     - 5.89
     - 8.85
     - 24.99
   * - Nets into the lanes
     - 620.6
     - 808.6
     - 0.26
     - 0.18
     - 2.81
     - 3.79
     - 6.38
     - 14.37
   * - Other signal nets
     - 22,846.2
     - 22,129.7
     - 0.13
     - 0.11
     - 2.45
     - 2.02
     - 13.20
     - 22.75
   * - All signal nets
     - 24,953.3
     - 24,373.9
     - 0.14
     - 0.11
     - 2.48
     - 2.17
     - 13.20
     - 24.99

The nets with the most coupling in each release are listed below. Net names differ between the two layouts, so only
the values are compared.

.. list-table:: Largest coupling per net, three worst nets of each class (fF, share in parentheses)
   :header-rows: 1

   * - Class
     - Release 1.2
     - Release 1.3
   * - Clock nets
     - 8.84 (45.1%), 8.40 (38.2%), 6.43 (40.7%)
     - 8.51 (41.9%), 6.99 (36.4%), 6.08 (35.4%)
   * - Synchronized reset nets
     - 8.39 (69.9%), 7.60 (61.8%), 6.98 (73.7%)
     - 11.38 (73.7%), 11.21 (70.6%), 11.11 (71.2%)
   * - Reset port nets
     - 6.97 (79.0%), 4.58 (78.4%), 3.92 (71.2%)
     - 10.81 (66.2%), 6.86 (68.3%), 3.82 (73.6%)
   * - Scan enable
     - 8.85 (75.1%), 7.50 (71.4%), 7.32 (73.2%)
     - 24.99 (61.0%), 23.67 (56.0%), 20.02 (59.1%)
   * - Nets into the lanes
     - 6.38 (76.2%), 5.76 (79.5%), 5.56 (80.7%)
     - 14.37 (76.0%), 12.12 (72.6%), 11.04 (74.7%)

What differs and what does not
------------------------------

- The share of coupling does not differ clearly in any class. Every class share lies within 2 points between the
  releases, and so does the share over all signal nets (56.6% against 56.4%).
- The reset and clock nets do not carry clearly more coupling as a share without the cures. The synchronized reset
  nets stand at 58.2% and 57.8%, and the clock nets at 26.3% and 26.6%. Their summed coupling is also nearly the same
  (392.6 and 398.3 fF for the resets, 320.2 and 322.6 fF for the clocks).
- What differs is how that coupling is divided. Release 1.3 has fewer nets in the traced trees (129 synchronized
  reset nets against 169, 248 scan enable nets against 533), so each net carries more. On the synchronized reset nets
  the 90th percentile rose from 4.78 to 7.96 fF and the largest net from 8.39 to 11.38 fF. The five worst reset nets
  of release 1.3 all lie above the worst of release 1.2.
- The scan enable's largest nets carry 20 to 25 fF in release 1.3 against at most 8.85 fF in release 1.2.
- The nets into the lanes number 708 in both releases. Their summed coupling rose from 620.6 to 808.6 fF
  and their largest net from 6.38 to 14.37 fF, while the class share rose by 1.9 points only.
- The clock's worst net is about the same in both releases (8.84 and 8.51 fF). Its median and 90th percentile per net
  nearly doubled, on a tree of 433 nets against 704. The clock tree is built before the global route, and the two
  tops have 698 and 427 clock tree cells (Speed grade of 9,600 MT/s, section "Release 1.3 against release 1.2"), so
  the clock figures compare two different trees as much as the setting.

What was not done
-----------------

- No glitch or noise analysis was run. The figures are capacitances only, and say nothing of drivers, slews or
  aggressor timing.
- Each release has one layout, so the differences have no measured spread.
- TT was not run, since its file equals SS.

Bad case
--------

``tests/cases/coupling_reset_missing`` holds a small netlist in the shape of the top (one reset synchronizer, four
lanes, the six clock ports, the reset ports and ``scan_en``) and its SPEF, from which the section of ``net1`` is left
out. That net is the reset tree's buffer output into the lanes' ``hrst_n`` pins and the reset gate. The script
fails on it with exit status 1::

   error: the SPEF does not match the netlist: net net1 joins 6 pins and has no section in the SPEF

The same pair with that section kept passes, with every class filled. We also saw the script fail in a scratch
folder, outside the repository, on these inputs:

- the section of ``net1`` kept without its ``*END`` (``section of net net1 is cut, *D_NET at line 382 before its
  *END``)
- the file ending inside a section, in the small case and in release 1.3's SS file cut after 600,000 lines (``the
  file ends before its *END``)
- no ``*C_UNIT`` line, and an unknown unit
- a triplet value where a single one was expected (``value '0:0:0' is not a number``)
- a ``*D_NET`` total that its capacitors do not sum to
- a capacitor that touches no node of its net
- the synchronizer's cells renamed in both files (``class synchronized reset nets is empty``), or only some of them
- release 1.2's SPEF with release 1.3's netlist (``net ahb_hrdata[15] joins other pins in the SPEF``)

Commands
--------

Each run reads one SPEF in 8 to 13 s on one thread, with about 200 MB of memory::

   python3 scripts/coupling_share.py /var/cache/mdb/rel12_build/signoff/mdb_core/parasitics/SS.spef \
       /var/cache/mdb/rel12_build/mdb_core/final.v
   python3 scripts/coupling_share.py /var/cache/mdb/rel13_build/signoff/mdb_core/parasitics/SS.spef \
       /var/cache/mdb/rel13_build/mdb_core/final.v
   python3 scripts/coupling_share.py /var/cache/mdb/rel12_build/signoff/mdb_core/parasitics/FF.spef \
       /var/cache/mdb/rel12_build/mdb_core/final.v
   python3 scripts/coupling_share.py /var/cache/mdb/rel13_build/signoff/mdb_core/parasitics/FF.spef \
       /var/cache/mdb/rel13_build/mdb_core/final.v
   cmp /var/cache/mdb/rel12_build/signoff/mdb_core/parasitics/SS.spef \
       /var/cache/mdb/rel12_build/signoff/mdb_core/parasitics/FF.spef
   cmp /var/cache/mdb/rel13_build/signoff/mdb_core/parasitics/SS.spef \
       /var/cache/mdb/rel13_build/signoff/mdb_core/parasitics/FF.spef
   python3 scripts/coupling_share.py tests/cases/coupling_reset_missing/mdb_core.spef \
       tests/cases/coupling_reset_missing/mdb_core.v
