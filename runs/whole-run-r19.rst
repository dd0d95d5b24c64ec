Run r19: A0 of the four-phase handshake, carried on from run r17's routed database
===================================================================================

Run r17 laid out A0 of the mended RTL (083160f) from a clean checkout, and
its sign-off failed on one register clock pin at 66.1 ps of slew at TT. The
route repair stage of 762a581 moves such a pin to a nearer leaf. This run
applies that stage, and the stages after it, to run r17's routed database,
which makes A0 an ECO on its routed database rather than a new layout. A
new layout of the current commit (run r18) would have to route again from
global placement on, because the comment lines that 7fbb25c changed in
``constraints/common.tcl`` are an input of every stage from there, and its
detailed route alone takes about two hours on this machine. Between
083160f and the current commit the inputs of the stages differ only in
those comment lines and in ``flow/scripts/route_repair.py``.

How it was run
--------------

The build folder is a copy of run r17's, taken after its detailed route, in
a clone of 083160f with the route repair script of 762a581, so that the
content stamps of every stage up to the detailed route match. ``make gds
THREADS=14`` ran the route repair, hold, final and GDS stages from 05:27 to
07:55 on an otherwise idle machine. A0's views and own checks ran in the
same clone. The sign-off tool and ``make handshake-reset`` ran at the
current commit on that build, since the bench and the handshake test have
changed since 083160f and the constraints only in comments.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF (ps)
     - cells
     - notes
   * - detailed route (run r17)
     - +9.1
     - -1.4
     - 59,620
     - 0 markers after eight passes
   * - route repair
     - +6.0
     - -1.4
     - 59,621
     - one buffer, one clock pin moved, whole-block route clean after
       eight passes
   * - hold stage
     - +6.0
     - +3.5
     - 59,621
     - one flop given the R flavour
   * - final
     - +6.0
     - +3.6
     - 59,621
     - 50.8%, 0 markers

Route repair
------------

The stage found the same net over its own 10% slew bound as in run r17, and
the one register clock pin over 60 ps at SS::

    route_repair: extracted: 0 slew violations, 0 capacitance violations, setup 9.1 ps, hold -1.4 ps
    route_repair: 1 register clock pins over 60 ps, u_core.u_btb.g_way[0].write_data[35]_reg/CLK 72.7 ps
    route_repair: changed wire15612 BUFx16f_ASAP7_75t_R
    route_repair: clock pin u_core.u_btb.g_way[0].write_data[35]_reg/CLK at 72.7 ps moved from clknet_leaf_168_core_clk_regs (41.9 um) to clknet_leaf_167_core_clk_regs (2.6 um)
    route_repair: 0 clock pins over 60 ps on estimates
    route_repair: 61113 nets routed anew from their guides, 0 violations left by the router
    route_repair: extracted after the repair: 0 slew violations, 0 capacitance violations, setup 6.0 ps, hold -1.4 ps

The whole-block route took 2 h 2 min with 16,054, 2,840, 2,101, 48, 8, 6,
6 and 0 markers at the end of its passes and a peak of 33.7 GB. The hold
stage gave the same flop as in run r17 the R flavour::

    hold_swap: after: 1 cells swapped, setup 6.05 ps, hold 3.54 ps, 0 endpoints under 3 ps

A0 sign-off
-----------

The first sign-off, started at 07:55 with ``signoff/pending`` still holding
the row of run r17's slew miss, reported that nothing failed under it::

    FAIL  clocks       16 of 17 items passed, 2092 s
            fail pending/slew/*/TT: nothing fails under the pending row bpu:clocks:slew/*/TT: remove the row

It was stopped at 08:39, the row was taken out (2d90917), and the sign-off
ran again from 08:40 to 09:44, beside the B0 ECO attempts below::

    PASS  clocks       16 of 16 items passed, 2188 s
    SIGNOFF PASS bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off slack, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +6.0
     - +168.3
     - +228.1
     - +4.1
     - +3.5
     - +3.6
   * - shift
     - +815.7
     - +911.2
     - +964.3
     - +4.1
     - +3.5
     - +3.6

The worst register clock pin reads 50.7 ps at TT
(``u_core.u_ras.g_entry[15].stored[22]_reg/CLK``), against 66.1 ps in run
r17, and the skew at the port registers is at most 29.7 ps. Worst pin slew
0.2941 ns at SS, IR drop 1.30% on VDD and 1.11% on VSS and power 157.6 mW
at TT (estimates, typical-only SRAM views), 59,621 cells, 50.8%
utilization, SLVT 7.8%, coverage 100% of lines and 99.7% of branches,
mutants 30 of 30 and 19 of 20 in control, the survivor the listed
``pending_valid`` one. The own checks passed: the chain reference (10,104
scan flops, 32 synchronizer flops outside scan), scan shift through all 16
chains, the four-state simulation (324 cycles), the reset split, the
handshake reset bench at the current commit and the cell targets, and A0's
views were built.

B0
--

The B0 ECO ran on this A0 with ``make b0-eco`` and ``A0_BUILD_DIR`` naming
this build. Its first five attempts, at b7a916d and before, stopped after
the setup repairs, when OpenROAD aborted on an assertion in its timing
graph::

    b0_eco: path sizing: no A0 cell on a path under the setup margin
    /usr/include/c++/14/bits/stl_vector.h:1149: ... [with _Tp = sta::TableBlock<sta::Edge>*; ...]: Assertion '__n < this->size()' failed.
    Signal 6 received

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - 1, 07:57
     - none, 10 threads
     - stopped as above, 10 minutes in
   * - 2
     - none, 14 threads
     - the same
   * - 3
     - the timing graph's delays invalidated after the setup repair
     - the same
   * - 4
     - the setup slack of a hold endpoint read from its worst setup path
       instead of ``get_property slack_max``
     - the same
   * - 5
     - ``sta::network_changed`` and the parasitics read again before the
       hold repair
     - passed the hold repair, then found no timing path through the new
       cells (``Empty command name``), so the graph was rebuilt without
       its constraints; discarded
   * - 6
     - the edit and placement in one OpenROAD session, written to a
       database, and the repairs in a second session that read it
     - the same, in the second session
   * - 7, 12:16
     - the hold repair lists every path end of its search before it reads
       their setup slack (42ba710)
     - completed

Attempt 6 showed that the network edits were not the cause. Sessions that
loaded its edited database and ran the hold repair's search alone, with
the ECO's setup repairs left out, printed each path end as they went. The
first path end was read, and so was the setup slack of its pin, and the
session crashed on the second path end::

    PROBE found 5
    PROBE end u_core.u_indirect.g_table[2].write_data[48]_reg/SI -21.189022843272504
    PROBE slack_max 987.769653
    Signal 11 received

The repair's Tcl procedure read ``get_property slack_max`` inside its loop
over the ends of a min-delay search. The crash on the end after the first
query shows that the query frees the search's path ends, so the loop went
on over freed memory. In run r16 the same loop completed. The A0 flow's input hold repair in
``flow/scripts/grt.tcl`` already lists the pins first. 42ba710 does the
same in the ECO, and attempt 7 ran with that script from 12:16 to 14:25 with
14 threads.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - change
     - 39 cells, the seven flops on clock leaves 70, 71, 80, 150, 172 and
       175 (two on 175), stitched in front of
       ``u_core.u_indirect.g_table[2].write_data[48]_reg``
   * - repairs
     - 1 buffer from the slew repair, 1 from the setup repair, 5 delay
       cells from the hold repair, no A0 cell resized, no A0 pin under the
       3 ps hold floor
   * - estimate before the route
     - setup +6.0 ps worst, +509.0 ps through the new cells; hold +3.5 ps
       worst, +16.3 ps through the new cells
   * - global route
     - 64 nets rerouted, 760 lose their wires
   * - detailed route
     - 61,159 nets routed anew from their guides, in eight passes (15,775,
       2,907, 2,277, 82, 10, 6, 6 and 0 markers), 1 h 45 min, peak 36.2 GB
   * - final
     - 46 cells added (7 flops), 0 removed, resized or moved; 234 fill
       cells taken out and 29 added

B0 sign-off
-----------

B0's own checks, the steps of ``make b0-signoff``, and the sign-off tool ran
side by side at 42ba710 on this build, from 15:09 to 16:09. Sign-off gave ``SIGNOFF PASS bpu_b0: 29
passed``. The frozen check counted 46 cells added, none removed, resized
or moved, and 0 changes to the ports, pins, outline, clock tree and
placement.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func
     - +8.6 ps
     - +167.3 ps
     - +227.2 ps
   * - hold, func and shift
     - +5.9 ps
     - +4.8 ps
     - +2.8 ps
   * - worst pin slew
     - 0.2739 ns
     - 0.2700 ns
     - 0.2829 ns

Setup in shift is +814.6 ps at SS. The worst register clock pin reads
48.6 ps at TT (``u_core.u_ras.g_entry[15].stored[22]_reg/CLK``), and port
skew is at most 30.8 ps. IR drop is 1.27% on ``VDD`` and 1.11% on ``VSS``
and power 157.7 mW at TT, both estimates. The final database has 59,667
cells at 50.8% utilization with 7.8% SLVT (``scripts/cell_targets.py``).
Coverage is 100% of lines and 99.7% of branches, and mutants 30 of 30 and
19 of 20 in control. B0's bench figures equal run r16's, and its directed
runs found 17 and 32 predictions that a counter step in C2 would change
(seeds 8 and 4).

The own checks passed. The power grid equals A0's (43,743 ``VDD`` and
45,179 ``VSS`` boxes), the chain reference holds A0's chains with the seven
new flops in chain 4 (671 flops), and scan shift passes through all 16
chains. A walk from each new flop's clock pin to the ``core_clk`` port
passes nine buffers and no gate. B0's views were built.

The release bars ran at 8f0cbed on both levels from 16:13 to 17:17, each
with its own output folder, and compared ``runs/signoff.csv``::

    SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bpu_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
