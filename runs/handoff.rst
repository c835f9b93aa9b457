Hand-off constraints against sign-off
=====================================

Runs handoff-1 to handoff-3 built the hand-off views in the working build folder, on layouts equal to those of the
clean run at ``797b0a1`` (same final DEF of both levels, byte for byte), and timed each hand-off SDC in a plain OpenSTA
session against the sign-off runs lane-signoff-8 and core-signoff-6 of the same layouts.

Shift mode
----------

A first trial read 677 ps of setup slack on the lane in shift mode at SS, where sign-off reads 384.3 ps on a crossing
from ``u_wr_fifo.g_entry[7].entry_word[33]`` to ``u_wr_fifo.read_gray[3]``. The worst path that the plain timer
found ended at a synchronizer, and the write FIFO entries were missing from its report. The kit's clock gate has the
condition ``(ENA) + (!ENA * SE)`` on its arc from ``CLK`` to ``GCLK``. With ``SE`` held at 1 in shift mode, OpenSTA
disables the arc, so every register behind a clock gate had no clock and its paths were not timed. Sign-off reads
the kit's sequential Liberty with that condition taken out. The hand-off check now reads such a copy too
(``build/sta_liberty``), and the integration notes tell a chip team to do the same.

Extraction and reference registers
----------------------------------

handoff-1 used the layout tool both to extract the hand-off SPEF and to write the constraints. Four of 24 figures
were more than 3 ps off sign-off::

    FAIL mdb_lane.func.ss.sdc: setup differs from sign-off, mdb_lane.func.ss.sdc setup func at SS: 174.1 ps against sign-off's 180.7 ps
    FAIL mdb_lane.shift.ss.sdc: setup differs from sign-off, mdb_lane.shift.ss.sdc setup shift at SS: 379.1 ps against sign-off's 384.3 ps
    FAIL mdb_core.func.tt.sdc: setup differs from sign-off, mdb_core.func.tt.sdc setup func at TT: 198.5 ps against sign-off's 204.7 ps
    FAIL mdb_core.shift.ss.sdc: setup differs from sign-off, mdb_core.shift.ss.sdc setup shift at SS: 568.0 ps against sign-off's 572.4 ps

The check itself still exited 0 in that run, because the shell status of the timer run overwrote the status that
collected the failures. The variable was renamed before handoff-2.

handoff-2 extracted with OpenROAD from the final DEF, with the platform's via resistances on the cut layers. The
SPEF then equals sign-off's SS extraction apart from its header, and shift mode of both levels matched sign-off to
0.1 ps. Func mode of the top was still off, because the layout tool's session, which wrote the constraints, took
another reference register for the port budgets::

    FAIL mdb_core.func.ss.sdc: setup differs from sign-off, mdb_core.func.ss.sdc setup func at SS: 82.5 ps against sign-off's 77.6 ps
    FAIL mdb_core.func.tt.sdc: setup differs from sign-off, mdb_core.func.tt.sdc setup func at TT: 200.7 ps against sign-off's 204.7 ps
    FAIL mdb_core.func.ff.sdc: setup differs from sign-off, mdb_core.func.ff.sdc setup func at FF: 270.5 ps against sign-off's 267.3 ps

That session had also read the constraints before the parasitics, so the reference register came from arrivals
without wires. handoff-3 writes the constraints in OpenSTA, from the final DEF with the hand-off SPEF read before
the constraints, as sign-off reads them. Every figure then agreed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - handoff-1
     - handoff-2
     - handoff-3
   * - lane setup, func, SS
     - 180.7 ps
     - 174.1 ps
     - 180.7 ps
     - 180.7 ps
   * - lane hold, func, FF
     - 10.8 ps
     - 9.6 ps
     - 8.8 ps
     - 10.8 ps
   * - lane setup, shift, SS
     - 384.3 ps
     - 379.1 ps
     - 384.3 ps
     - 384.3 ps
   * - top setup, func, SS
     - 77.6 ps
     - 79.2 ps
     - 82.5 ps
     - 77.6 ps
   * - top setup, func, TT
     - 204.7 ps
     - 198.5 ps
     - 200.7 ps
     - 204.7 ps
   * - top hold, func, FF
     - 14.3 ps
     - 14.5 ps
     - 14.3 ps
     - 14.3 ps
   * - top setup, shift, SS
     - 572.4 ps
     - 568.0 ps
     - 572.4 ps
     - 572.4 ps

The tolerance of the check was then cut from 3 ps to 0.5 ps, which allows for rounding only, and the check of
handoff-3 passed again at that tolerance. The bad cases of ``make check-handoff-bad`` failed as due in handoff-1 and
handoff-3: a renamed pin in the lane's abstract, a port that the netlist lacks in the lane's func constraints, and a
hclk period 41 ps short (139.6 ps of setup slack against 180.7 ps in handoff-3). The last case's edit first matched
nothing in the OpenSTA-written file, which gives the period as 941.1801 ps, and the bad-case rule stopped on that; the
edit now takes any digits after 941.18.

The abstracts and timing views of both levels read back with every pin and port present and of the right direction,
and both abstracts have the layout's size (lane 35.856 x 80.730 um, top 219.888 x 99.900 um).

Not checked: the hand-off Liberty views of the top against flat timing of the top; the top's view is read back for
its pins only.
