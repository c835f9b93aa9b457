Mutant draws of release 1.5
===========================

The sign-off command's mutant check draws 30 mutants over all modules and 20 in control logic, and the benches must
catch 26 and 14 of them. Release 1.4's extra draw on the ECO 2 RTL with ``--seed 2`` left two real gaps of the bench:
lane 0's point history address and a recentering fail bit. We reproduced that draw, added tests for both, and then
ran the draws with seeds 1 and 2 on the base and on the ECO 2 RTL, each with ``--only mutants -j 4`` and its own
``--out`` folder, one at a time. Every draw of the bench at ``406eb1c`` meets both bars.

Reproduction
------------

``signoff run signoff/mdb_core_eco2.toml --only mutants --seed 2 -j 4`` on the bench of ``35b5c55`` caught 26 of 30
and 20 of 20, with four survivors::

    survivor 12 (all): clock_gate.sv:9: u_lane0.u_wr_fifo.g_entry[0].gate.clk inverted at pin CLK of u_lane1.u_wr_fifo.g_entry[9].gate.gate
    survivor 14 (all): sync_2ff.sv:14: u_lane2.u_wr_fifo.slot_sync.meta[1] stuck at 1 (Yosys's $dff, pin Q, bit 1 of 6)
    survivor 23 (all): bit 1 of a constant inverted in 'memwr_v2', in the logic of u_lane0.u_rx.point_history (Yosys's $memwr_v2, pin ADDR, bit 1 of 3)
    survivor 24 (all): recenter.sv:179: bit 13 of 'dram_fail[4*lane+dq] | lane_code[lane]' inverted, in the logic of u_recenter.dram_fail (Yosys's $or, pin Y, bit 13 of 32)

Survivor 23 sends the write of lane 0's fourth history stage to the sixth, so lane 0 tags every word with the reset
point at ``phy_latency`` 4 and above. No run set lane 0 above 1. Survivor 24 is lane 1 DQ 0's fail record: each
recorded mismatch inverts its bit for shadow code 13. Every lane word gives two points, so the bit ends at 0 and code
13 counts as passing, which only shows when code 13 really fails. No run had a DQ of lane 1 with no passing code.

Tests added
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Test
     - Catches
   * - ``code_change``
     - every lane at ``phy_latency`` 7 and then 1, and ``HOST_TIMING`` likewise, with DRAM and host point changes
       under traffic
     - survivor 23 of the ECO 2 seed-2 draw; survivor 2 of both seed-1 draws (the host history's sixth stage fed
       from the first)
   * - ``code_change``
     - ``RANK_STATE`` code pending read as 0 once the crossings have settled
     - nothing new (see survivor 6 below)
   * - ``recenter``
     - host and DRAM sweeps at dwell 8 in which every point fails on every DQ, all UIs flipped and read slips below
       4, after which no delay code may have moved
     - survivor 24 of the ECO 2 seed-2 draw
   * - ``recenter``
     - host words of a passing point of evaluation row 0 that all arrive before the sweep starts, then a host sweep
       with no host word, after which no host code may have moved
     - survivor 91 of both seed-1 draws (host record hits taken without a valid point)
   * - ``map_forward``
     - each lane map saturated with one DQ failing alone, for every DQ, after the rounds with every DQ failing
     - survivor 29 of both seed-1 draws on a broken copy; added after the draws, so no draw has run it

The no-passing sweep runs at dwell 8 because at dwell 4 the DRAM-side code requests merge and the lanes skip every
other shadow code, so code 13 was never seen and the broken copy passed. Each test was first seen to fail on a
broken copy in which the surviving mutant was written by hand (lane 0's history through a copy of ``mdb_lane`` used
by ``u_lane0`` alone), and the bench of ``35b5c55`` passed every one of those copies:

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Failing run and first lines
   * - lane 0 history stage 4 written to stage 6
     - ``code_change``: 11 errors, lane 0 ``CNT`` and map 0 words 59, 72 and 73
   * - lane 1 DQ 0 fail bit 13 inverted per recorded mismatch
     - ``recenter``: lane 1 DRAM delay step expected ``e28a9a``, seen ``e28a99``, and ``DRAM_DLY[1]`` after the sweeps
   * - host history stage 6 fed from stage 1
     - ``code_change``: map 4 word 38 half 1 and two more
   * - host record hit without a valid point
     - ``recenter``: host delay step from ``379197956e50`` seen ``338156915e0f``
   * - map 1's full-byte term of byte 5 (DQ 1, upper half) held at 0, in a copy of ``map_acc`` used by ``u_map1``
       alone
     - ``map_forward``: 41 errors, ``ahb_irq`` 0 while the hclk interrupt register was 1, from map 1's single-DQ round
   * - ``code_req`` with the DRAM sequencer's delay write inverted
     - not caught

The final draws confirm survivors 23 and 24 of the ECO 2 seed-2 draw, and survivors 2 and 91 of the seed-1 draws, as
caught.

Draws
-----

Round 1 ran at ``3759bc4`` (tests for survivors 23 and 24 only), round 2 at ``406eb1c``. Both seed-1 draws failed
the all-modules bar in round 1. The out folders are ``build/signoff/mutants-1`` to ``mutants-4``, those of round 1
emptied by round 2. The single-DQ rounds of ``map_forward`` came after ``406eb1c`` and were not drawn.

.. list-table::
   :header-rows: 1

   * - Run
     - Design and seed
     - Round 1 (``3759bc4``)
     - Round 2 (``406eb1c``)
   * - mutants-1
     - base, seed 1
     - 25 of 30 (FAIL), 18 of 20
     - 26 of 30, 19 of 20
   * - mutants-2
     - base, seed 2
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - mutants-3
     - ECO 2, seed 1
     - 25 of 30 (FAIL), 18 of 20
     - 26 of 30, 19 of 20
   * - mutants-4
     - ECO 2, seed 2
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The draws come from each expression's text, so the base and the ECO 2 RTL draw the same mutants for a seed outside
the changed lines.

Survivors
---------

No port shows these, by reasoning and not by proof:

- 12 (seed 2): hclk inverted at the clock gate of lane 1's write FIFO entry 9. The entry is written at the falling
  edge of the cycle whose rising edge would write it, with the same data and enable, because both come from hclk
  registers. The clock side reads an entry only after the write pointer has crossed its synchronizer, so it never
  sees the earlier write.
- 14 (seed 2): bit 1 of lane 2's slot count synchronizer held at 1. The synchronized count is right whenever that bit
  of the Gray code is 1, and only steps into such counts (3, 4 and 5 modulo 8) look like a step of one, so the clock
  side's count starts up to six slots later onto the true count. With the bench's runs instrumented, the count
  started 7 to 15 ns after the link reset ended and the lane became ready 11 to 17 ns after it, and no word left the
  FIFO before the count started.
- 6 (base, seed 2): ``code_req`` raised with the DRAM sequencer's delay write inverted. The extra requests carry the
  codes that already stand, so the code ports do not change, and only ``RANK_STATE``'s pending bits stay up. The
  specification gives no bound on the crossing time, so no read can require them to be 0 while the sequencer runs.
- 8 (seed 1): the scan bypass of lane 3's echo reset held open. The hclk side of lane 3 leaves link reset two hclk
  early after an hclk reset, when the lane is not ready anyway until its codes have been acknowledged.
- 27 (seed 1): lane 2's rclk reset synchronizer on hclk with its first flop never reset. After an rclk reset the
  hclk side leaves the link reset one hclk early, so the codes are resent and the lane is ready up to one hclk
  early. The specification gives no bound on the crossing time, so the bench checks readiness only against the PHY
  latency.
- 92 (seed 1, control): lane 0's held codes loaded in every cycle. The lane's code inputs are the top's registers,
  which change only in a cycle that also raises ``code_req``, so the held codes equal the requested ones in every
  cycle.

Survivor 29 (seed 1) is map 1's full-byte term of byte 5 stuck at 0, so the flag missed a count of 255 reached by
lane 1's DQ 1 alone. Every lane map round had all four DQs failing, so another byte always reached 255 in the same
write. The single-DQ rounds of ``map_forward`` (commit after ``406eb1c``) catch the hand-made copy, but no draw has
run them yet.

A short test reaches survivor 26 (seed 1), and it has none yet: lane 2's ``rd_idle`` ignores a non-empty read FIFO.
A read burst arriving at lane 2 alone while rank 1 resynchronizes would let the rank return to aligned during the
burst, which the interface forbids.

Bench time
----------

All twelve runs under the sign-off command's Verilator (``--only design,bench -j 4``), as simulated time and as the
command's ``rtl_simulation_s``, the wall time summed over the runs, which moves with the machine's load by some
20%. The last three rows ran one after the other:

.. list-table::
   :header-rows: 1

   * - Bench
     - Out folder
     - Simulated
     - ``rtl_simulation_s``
   * - base, ``35b5c55``, beside the seed-2 draw
     - ``bench_before``
     - 672 us
     - 20.08 s
   * - base, ``406eb1c``
     - ``bench_final_base``
     - 680 us
     - 16.02 s
   * - ECO 2, ``406eb1c``
     - ``bench_final_eco2``
     - 731 us
     - 14.20 s
   * - base, ``efb6bcd``
     - ``bench-last-base``
     - 690 us
     - 21.86 s
   * - ECO 2, ``efb6bcd``
     - ``bench-last-eco2``
     - 741 us
     - 20.77 s
   * - base, ``35b5c55``
     - ``bench-before-idle``
     - 672 us
     - 18.92 s

The added tests cost 18 us of simulated time (under 3%), and every figure stays under the 40 s budget. ``make
bench``, ``make eco2-bench``, ``make eco2-bench-clear-cut-bad``, ``make bench-hold-off-bad``, ``make bench-depths``
and ``make bench-flags-bad`` pass at ``efb6bcd``.

Open
----

A trial run of first writes after rclk resets released at each of eight slot phases (``lane_resets``, not kept) failed
once on the released RTL: after lane 1's reset in the seventh phase, lane 1 sent a word that the bench held for no
pending write, and ``WR_DROPS`` read one above the bench's count. The same run with its register reads moved passed.
It was not diagnosed, so it is not known whether the bench or the design is at fault.
