Run r17: A0 of the four-phase AHB handshake, laid out from the RTL
==================================================================

Commit 8c4cb42 made the request and acknowledge between the AHB subordinate
and the core domain return to zero, so that neither reset can produce an
event that the other side reads as a request or an answer. Commit 083160f
added the core domain's link, which the subordinate waits for after its own
reset, and refuses at once an access in ISSUE that has seen the core out of
reset. Both change three RTL files, so A0 is laid out again from the RTL
and not by an ECO. The machine held no routed A0 database either, since the
build folder of run r16 was not kept.

How it was run
--------------

``make signoff THREADS=14 SIGNOFF_FLAGS="-j 4 --record"`` started at 15:09 on
a clean clone of 8c4cb42 with an empty build folder. It was stopped at 15:36
during global placement, when a simulation of that RTL showed the two faults
that 083160f mends, and started again at 15:41 on a clean clone of 083160f
with an empty build folder. The machine stopped every run at about 20:05,
during the route repair's whole-block route. The same command was started
again at 20:31 in the same clone and build folder. The content stamps of
synthesis, floorplan, placement, clock tree, global route and detailed
route matched, so those stages were not run again, and the route repair ran
from its start.

Commits after 083160f change tests, the bench, documents and comments only
(the comment lines of ``constraints/common.tcl`` in 7fbb25c), so the stages
and the sign-off of this run are those of 083160f, with the bench of that
commit. For most of the two routes the machine also ran CI and
simulations, so their times are longer than those of runs r13 and r15 and
say nothing of the router.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ends
     - setup SS (ps)
     - hold FF (ps)
     - cells
     - notes
   * - synthesis
     - 15:42
     - 
     - 
     - 53,293
     - 6,942.9 um2 of cells
   * - placement
     - 16:06
     - +33.7
     - not timed
     - 54,731
     - 49.2%, SLVT 3.7% (run r15: +25.1)
   * - clock tree
     - 16:22
     - +20.9
     - -10.9
     - 58,894
     - 
   * - global route
     - 16:37
     - +22.7
     - +6.4
     - 59,620
     - 50.8%, overflow 0, 379 hold buffers
   * - detailed route
     - 19:10
     - +9.1
     - -1.4
     - 59,620
     - 0 markers after eight passes, 2 h 24 min, 31.8 GB peak
   * - route repair
     - 22:58
     - +6.5
     - -1.4
     - 59,621
     - one buffer, whole-block route clean after seven passes
   * - hold stage
     - 23:03
     - +6.5
     - +3.7
     - 59,621
     - one flop given the R flavour
   * - final
     - 23:10
     - +6.5
     - +3.7
     - 59,621
     - 50.8%, 0 markers

The router's marker counts by pass were 22,300, 3,365, 2,508, 88, 8, 7, 7
and 0. Setup at SS lost 13.6 ps from global route to the extracted route,
against a gain of 10.6 ps in run r15.

Route repair
------------

On the extracted wires the stage found no slew or capacitance violation at
the limits, and one net over its own 10% bound::

    route_repair: extracted: 0 slew violations, 0 capacitance violations, setup 9.1 ps, hold -1.4 ps
    route_repair: changed wire15612 BUFx16f_ASAP7_75t_R
    route_repair: 61113 signal nets lose their wires and keep their guides
    route_repair: 61113 nets routed anew from their guides, 0 violations left by the router
    route_repair: extracted after the repair: 0 slew violations, 0 capacitance violations, setup 6.5 ps, hold -1.4 ps

The whole-block route ran from 20:38 to 22:53 with 22,334, 3,453, 2,426,
76, 3, 3 and 0 markers by pass and a peak of 33.5 GB. The new wires took
2.6 ps of setup at SS. The worst setup path after it runs from
``u_core.u_next_block.pc[28]_reg`` through the P0 compare logic to
``u_core.u_predict.block_p1[31]_reg``.

Hold stage
----------

One endpoint was under 3 ps of hold at FF, the chip enable of an indirect
table macro, and its launching flop was given the next slower flavour::

    hold_swap: u_core.u_indirect.g_table\[3\].g_bank\[0\].chip_enable_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R for u_core.u_indirect.g_table[3].g_bank[0].u_sram.u_macro/ce_in: hold -1.40 -> 6.67 ps, setup 839.66 ps
    hold_swap: after: 1 cells swapped, setup 6.47 ps, hold 3.71 ps, 0 endpoints under 3 ps

A0 sign-off
-----------

The sign-off tool ran from 23:10 to 00:27 beside A0's views and own checks,
and for its first half beside CI and simulations::

    FAIL  clocks       14 of 16 items passed, 2842 s
            fail slew/func/TT: 66.084 ps (at most 60), u_core.u_btb.g_way[0].write_data[35]_reg/CLK; 1 of 10136 pins over
            fail slew/shift/TT: 66.084 ps (at most 60), u_core.u_btb.g_way[0].write_data[35]_reg/CLK; 1 of 10136 pins over
    SIGNOFF FAIL bpu (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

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
     - +6.5
     - +166.5
     - +225.7
     - +5.2
     - +4.0
     - +3.7
   * - shift
     - +815.4
     - +910.9
     - +964.1
     - +5.2
     - +4.0
     - +3.7

Every other check passed, the crossings check with the new links'
synchronizers and ``u_csr.settle[3]_reg`` in their entries. Worst pin slew
0.2924 ns at SS, port skew at most 30.7 ps, IR drop 1.30% on VDD and 1.11%
on VSS and power 157.6 mW at TT (estimates, typical-only SRAM views),
59,621 cells, 50.8% utilization, SLVT 7.8%, coverage 100% of lines and
99.7% of branches. With the bench of 083160f the mutant check caught 29 of
30 and 18 of 20 in control; its survivors were the two ``issue_ready``
mutants that the bench of 3fb1e7e kills, and the listed ``pending_valid``
one. The own checks passed: the chain reference (10,104 scan flops), scan
shift through all 16 chains, the four-state simulation (324 cycles), the
reset split, the handshake reset bench and the cell targets, and A0's views
were built. The tool's gatesim check, run separately with the bench of
fb4bf71 on this run's netlists, passed 24 of 24.

Clock-pin slew
--------------

The failing register lies 41.9 um from its leaf buffer, while the leaf's
other 19 registers lie within 7 um of it::

    clkbuf_leaf_168_core_clk_regs/Y output (BUFx12_ASAP7_75t_L) (98, 112)
    u_core.u_btb.g_way[0].write_data[35]_reg/CLK input (SDFHx1_ASAP7_75t_L) (139, 111)

The register and the buffer stood at the same places after the clock tree,
and the pin read 66.1 ps at TT on the detailed route's extracted wires as
well, so the route repair's whole-block route did not cause it. The clock
tree stage splits a leaf whose far register reads more than 35 ps at SS on
placement estimates, once, across the leaf's longer side, and no stage
after it reads clock-pin slew at TT. At SS the pin reads 72.6 ps and the
next register clock pin 54.9 ps.

Since 352e24f and 762a581 the route repair stage moves every register clock pin over 60
ps at SS on the extracted wires to the leaf whose buffer is nearest among
the leaves at the same depth under the same port. Slews at SS are higher
than at TT, so a pin under the bound there is under the limit at TT. On
this run's detailed route, in a session of the stage's own steps without
the route::

    driver: clock pin u_core.u_btb.g_way[0].write_data[35]_reg/CLK at 72.7 ps moved from clknet_leaf_168_core_clk_regs (41.9 um) to clknet_leaf_167_core_clk_regs (2.6 um)
    driver: 0 clock pins over 60 ps on estimates
    driver: after the move, estimated: 0 slew violations, 0 capacitance violations, setup 9.1 ps, hold -1.4 ps

Global route of the two nets had no overflow. The stage with this change
has not run in a full build.

Not run
-------

The B0 ECO had started on this A0 and was stopped, since A0 changes with
the clock-pin move. B0 of the current RTL has neither been built nor signed
off, and A0 is not signed off. ``runs/signoff.csv`` still holds run r16's
figures.

The miss stands in ``signoff/pending`` as ``bpu:clocks:slew/*/TT``. The
clocks check alone (``signoff run --only clocks``), run at c41bcf8 on this
run's A0, reported ``OPEN  clocks  14 of 16 items passed`` with both items
under that row.

A run of the changed route repair stage, the hold and final stages and A0's
sign-off was started at 00:33 on a copy of this build folder, in a clone of
083160f with 352e24f applied, so that the earlier stages' content stamps
still match. The stage stopped in its first ``repair_design`` with EST-0104
(inconsistent parasitics state), since the rewired clock nets had been
estimated before it. Commit 762a581 moves the pins after the repairs, and
the run started again at 00:37 with that change::

    route_repair: 1 register clock pins over 60 ps, u_core.u_btb.g_way[0].write_data[35]_reg/CLK 72.7 ps
    route_repair: clock pin u_core.u_btb.g_way[0].write_data[35]_reg/CLK at 72.7 ps moved from clknet_leaf_168_core_clk_regs (41.9 um) to clknet_leaf_167_core_clk_regs (2.6 um)
    route_repair: 0 clock pins over 60 ps on estimates
    route_repair: 4 nets lose their wires, 2 of them on changed cells, 2 clock nets
    route_repair: 61113 signal nets lose their wires and keep their guides

Its whole-block route ended its first pass with 22,633 markers (22,334 in
run r17) and was stopped at 01:25 in its second pass, so that run r18 could
have the machine. That run builds the current commit from a clean checkout
and includes the changed stage.
