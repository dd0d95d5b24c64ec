Repair on the routed database, and B0 routed
============================================

Two runs were made. Run r4 started from a clean checkout of 06725de with
``make route THREADS=6`` and routed with ``THREADS=8``. Run r5 took run r3's
databases up to the detailed route (r2's up to the clock tree, built from a
clean checkout of 55d61c4, and r3's global and detailed route at c3a587f),
whose stamps matched at 8385909, and ran the repair on the routed database
with ``make route_eco THREADS=6`` and then ``make signoff THREADS=6
SIGNOFF_FLAGS=--record``. Setup is at SS and hold at SS and FF, with the
specification's uncertainties, 5% OCV and 10% on the SRAMs, whose views are
typical only, so every slack through a macro is an estimate.

Clean checkout
--------------

Run r4's synthesis netlist and its databases after placement, the clock tree
and global route are byte for byte those of runs r2 and r3 (compared with
``cmp``), so the flow up to global route repeats exactly from a clean
checkout, here even on 6 threads where r2 placed on 4 and r3 routed globally
on 8. Its detailed route on 8 threads left 23,568 violations after the first
pass, as r3's did. The run was stopped in its second pass, 2 h after the
route began, when it and run r5's held route together left under 3 GB of the
machine's 47 GB, so r4 has no routed database and was not carried further.

Held route
----------

The held route of run r3's B0 round had stopped with DRT-0300 as the router
wrote its result back. A test on a window of 10 x 8 um in run r3's routed
database, whose 417 nets were routed again beside the held wires of all
others, ended the same way (a segmentation fault in
``dbITerm::setAccessPoint`` under ``io::Writer::updateDbAccessPoints``). With
the access points of the earlier route removed before the route, the same
test ended cleanly. The router computes access points only for the pins of
the nets that it routes, and the earlier route's points on the held pins no
longer matched.

The first repair round on run r3's route then ended cleanly, but its report
showed setup at +97.8 ps and hold at -19.4 ps, and the clock latency to leaf
305 was 182 ps against 295 ps before. All 60,866 held nets had lost their
wires: the router drops the wires of special nets as it writes back. The held
wires are now detached from their nets during the route and attached again
after it, and the script fails if any net of two or more pins is left without
wires. Both fixes are in 6d6dd45.

Repair rounds
-------------

.. list-table::
   :header-rows: 1

   * - round
     - repair
     - nets routed
     - cells added
     - markers left
     - WNS setup SS (ps)
     - TNS setup SS (ps)
     - hold SS / FF (ps)
   * - before (r3's route)
     -
     -
     -
     - 12
     - -22.9
     - -94.4
     - +14.8 / +3.5
   * - without margin
     - worst endpoint only
     - 251
     - 111
     - 32
     - -12.6
     - -42.3
     - +14.4 / +6.9
   * - with margin (8385909)
     - every violating endpoint, 20 ps margin
     - 370
     - 115
     - 35
     - -8.9
     - -29.4
     - +14.6 / +7.2

Without the margin the repair reported +0.2 ps on placement estimates for the
nets it changed, and the routed result was -12.6 ps. The margin of 20 ps in
8385909 left -8.9 ps, so the estimates of the changed nets are 20 to 30 ps
optimistic on this path. The worst path is still the return stack's restore
select, from the checkpoint register file through a buffer tree of five
stages into ``u_ras.top_entry``::

    239.8  552.2 ^ u_core.u_queue.g_checkpoint[2].u_regfile.u_macro/rdata_out[10] (fakeregfile_32x46)
     74.2  855.5 ^ place8625/Y (BUFx12f_ASAP7_75t_SL)
      0.0 1428.5 v u_core.u_ras.top_entry[8]_reg/D (SDFHx1_ASAP7_75t_L)
     -8.9   slack (VIOLATED)

Each round re-extracts from the routed result. The repair also inserted 14
buffers on 14 slew violations and 99 hold buffers. Pin access and five passes
took 40 min on 6 threads with a peak of 16 GB, beside run r4's route.

The markers left are all between a net that the round routed (mostly the new
buffers' nets) and a held wire, which cannot give way::

    violation type: Short
        srcs: net:net9427 net:net16406
        bbox = (119.3710, 66.9960) - (119.4390, 67.0140) on Layer M2

The second round tried to route every net at the first round's markers again,
held ones included, from their global route. The router stopped with
DRT-0218 (a guide not connected to the design) on the held nets whose guides
the script had put back, although the restored guides equal the originals as
sets. The cause was not found, and the second round was taken out of the
flow.

A0 sign-off
-----------

Fill, GDS, the views and the project's own checks followed, and the sign-off
tool ran with ``--record`` for 46 min and ended SIGNOFF FAIL with 23 checks
passed. Against run r3:

.. list-table::
   :header-rows: 1

   * - check
     - run r3 (route only)
     - run r5 (route and repair)
   * - slack
     - setup -22.9 ps at SS on 19 of 21,308 endpoints (122 ps in all), hold
       +3.5 ps
     - setup -8.9 ps at SS on 15 endpoints (58.9 ps in all), hold +7.2 ps,
       shift met
   * - electrical
     - 13 pins over the slew limit at SS, 23 at TT, 36 at FF
     - passes at every corner (worst 0.286 ns); it failed only on its pending
       row, which is gone
   * - routing
     - 6 items, one short
     - 172 items: 146 corner spacing on M2 and M3, 14 shorts on M2, and 12
       end-of-line and spacing items
   * - lvs
     - one short on two return-stack clock nets
     - 14 shorts on M2; the clock-net short is gone
   * - drc
     - one V4 spacing marker
     - 16 M2.S.6 and 46 M3.S.6 corner-to-corner markers (87 of 435 windows)
   * - ir, clocks, power
     - 1.43% and 1.11%, passes, 156.9 mW
     - the same, 156.9 mW

Every routing item lies between a net that the held route routed and a held
wire, which was checked against the list of routed nets. The router treats
the held copies as special wires, which it does not check for corner spacing,
so its own report showed none of the 146 corner-spacing items. Held wiring
therefore cannot give a clean route, however many nets are routed with it.

The own checks passed: scan shift through all 16 chains of the final netlist
(9,872 flops), the chain reference, the four-state simulation and the cell
targets (6.3% SLVT of 59,617 cells, 50.5% utilization). The views were all
built.

B0 ECO and sign-off
-------------------

With the held route fixed, the B0 ECO ran to its end on run r5's final A0
database. It took out 610,164 fill cells, added the same 38 cells (the four
counter flops on clock leaves 74, 78 and 79 and in the scan chain in front of
``u_core.u_queue.stored[15][51]``), moved none, and sized one new gate up. The
held route kept 60,361 nets and routed 798: those that the ECO changed and
those of the cells beside its new cells. Pin access and five passes took
29 min on 6 threads with a peak of 15.0 GB and left 1,757, 293, 216, 26 and
16 violations. The ECO then put back fill around its new cells (169 fill cells
taken out, 19 added) and wrote the B0 database, DEF and GDS. B0's chains are
A0's with the four counter flops added, and they shift.

B0's sign-off ran for 44 min and ended SIGNOFF FAIL. It passed lock, design,
bench, coverage, mutants, size, equiv, structure, crossings, frozen, sdc,
constrained and exceptions. Gatesim, rtl, placement, macros, grid, antenna,
power, ir, corners, parasitics, clocks, goals and record met their measures
(goals: 38 cells added, none moved) and failed only on the pending rows of run
r3, which are removed. Open:

.. list-table::
   :header-rows: 1

   * - check
     - run r5, B0
   * - slack
     - setup -48.0 ps at SS on 15 of 21,317 endpoints (104.3 ps in all), from
       ``u_core.u_commit.metadata_c2[27]`` into the counter flop
       ``alternate_count[3]``; hold met (worst +4.6 ps at FF)
   * - electrical
     - ``core_rst_n`` meets logic with no buffer between: the ECO joins its new
       NAND2 (``eco_51272``) to the port's net, where A0 has only the port's
       buffer ``wire1236``
   * - routing
     - 336 corner-spacing items, 17 M2 shorts and 24 end-of-line and spacing
       items, A0's included
   * - lvs
     - 16 shorts, A0's 14 and two more
   * - drc
     - 32 M2.S.6 and 130 M3.S.6 corner-to-corner markers

The ECO sizes only its new gates, one step up, so the counter's input path
keeps the placement that ``places()`` gave it. The port fault is a fault of
the ECO script's net choice, not of the B0 RTL.

A trial after the runs routed the nets of every cell within 1 um of a changed
cell as well (6,996 nets, 54,125 held). Its first pass stood at 8,846
violations at 90% after 55 min on 4 threads and was stopped. It is not in the
flow.

Next
----

Held wiring cannot give a clean route, so the repair and B0 need a detailed
route of the whole routed database with nothing held, checked against
corner spacing like any other route (in run r1's B0 round, half of the first
pass took 26 min on 8 threads). The B0 ECO must join new gates behind the
port buffers and repair the counter's input path, and setup in A0 needs a
second repair on the routed result, since the changed nets' estimates are 20
to 30 ps optimistic. Run r4 showed that the flow repeats exactly up to global
route.
