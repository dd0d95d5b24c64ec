Run r11: slew repaired at global route to the extracted ratio, and A0 closed
=========================================================================

Run r9 missed only the slew limit, on the loads of two nets that placement's
repair had buffered: global route estimated ``net9613`` at 0.267 ns and the
extraction gave 0.355 ns. Two fixes followed. The route repair stage
(``make repair``, e985984 to a35d0ed) repairs slew and capacitance on the
extracted wires of the detailed route and routes its changes with the
router's incremental route. The global-route repair then aims at the bound
that the extracted slew allows (add9bb5): the route repair stage's bound is
the limit less 10%, 0.288 ns, and run r9's net rose by 1.33 times from the
estimate to the extraction, so global route repairs to 0.288 / 1.33 =
0.217 ns, a margin of 32%, rounded up to 35%.

Run r10: the route repair stage on run r9's routed database
------------------------------------------------------------

Run r10 was ``make signoff THREADS=12 SIGNOFF_FLAGS="-j 4 --record"`` on a
clean clone of a35d0ed, with the build folder of run r9 copied in, so that
every stage up to the detailed route was found up to date by its content
stamp and was not rebuilt. The route repair stage found 22 slew violations
on the extracted wires, added 12 buffers (11 in the first repair and
``wire14554`` on ``net8329`` in the second) and estimated no net over the
bound, setup +44.9 ps and hold +4.7 ps. It took the wires of 690 nets away,
24 of them on changed cells. The router's first run stopped after two passes
(4,624 and 1,057 markers, 38 and 37 minutes) with DRT-1231 on the scan
enable of ``u_core.u_history.g_group[26].stored[14]_reg``, and the second run
had 5,591 markers after its first pass (35 minutes). The machine was then
replaced, and the run ended with it; run r10 has no final database and no
sign-off. What it showed is that an incremental route of this block costs
about as much as the full detailed route, so a repair after the route is a
last resort, and the global-route repair should leave nothing to it.

Run r11
-------

Run r11 is ``make signoff THREADS=14 SIGNOFF_FLAGS="-j 4 --record"`` on a
clean clone of add9bb5 with an empty build folder. Every stage was built
from the committed files.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - cells
     - utilization
   * - placement (ideal clocks)
     - +32.4
     - not run
     - not run
     - 53,937
     - 48.9%
   * - clock tree
     - +37.0
     - +10.7
     - -3.1
     - 58,061
     - 50.2%
   * - global route
     - +32.7
     - +20.6
     - +6.9
     - 58,707
     - 50.4%
   * - detailed route (extracted)
     - +47.4
     - +15.6
     - +4.3
     - 58,707
     - 50.4%

Placement and the clock tree gave the same figures as in run r9, whose
inputs were the same (at 12 threads).
At global route the repair found 181 slew violations against the 35% margin,
inserted 252 buffers on 145 nets and resized 41 cells (run r9: 58,458 cells
after global route, 58,707 here). Setup at global route fell from +37.2 to
+32.7 ps and rose to +47.4 ps on the extracted route. Global route had no
overflow, and the macro channels were 44.1 to 52.1% used.

The router stopped by itself with no marker left after eight passes, in
65 minutes on 14 threads with a peak of 32.1 GB:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - markers left
     - 22,114
     - 3,589
     - 2,217
     - 88
     - 11
     - 7
     - 7
     - 0
   * - minutes
     - 12.6
     - 16.1
     - 14.3
     - 9.6
     - 4.8
     - 1.5
     - 1.6
     - 4.6

Run r9's route took 3 h 28 min on 12 threads with a similar marker count in
each pass. The two runs were on different machines of the same kind, and the
time per pass was not compared beyond that.

The route repair stage read the extracted wires and printed::

    route_repair: extracted: 0 slew violations, 0 capacitance violations, setup 47.4 ps, hold 4.3 ps

and wrote the routed database unchanged, without a second route.

Sign-off of A0
--------------

``make signoff`` built A0's views, ran the project's own checks and the
sign-off tool with ``-j 4 --record`` (its last check ended at 1,712 s),
which ended::

    FAIL  electrical   13 of 14 items passed, 442 s
            fail pending/*: nothing fails under the pending row bpu:electrical: remove the row
    SIGNOFF FAIL bpu (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The only item that failed is the pending row of run r9's slew miss, which
no longer misses: every slew and capacitance item of the electrical check
passed, with the worst slew 0.2628 ns at SS (``_83673_/B2``), 0.2529 ns at TT
and 0.2618 ns at FF, against 0.32 ns. The row was taken out of
``signoff/pending``.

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
     - +47.4
     - +184.2
     - +229.0
     - +15.4
     - +6.3
     - +0.3
   * - shift
     - +849.6
     - +933.0
     - +979.9
     - +15.4
     - +6.3
     - +0.3

The worst setup path runs from ``u_core.u_redirect.restart_reg`` to the
return stack's ``top_entry[43]``. The worst hold path at every corner runs
from the input ``dp_hint_taken[0]`` to ``u_core.u_predict.hint_direction[0]``,
and at FF it passes by 0.3 ps. Global route gives input hold paths a 30 ps
margin on estimated wires; this path's slack at global route was not read.
Routing, DRC (87 of 435 windows) and LVS passed. IR drop was 1.03% on VDD and
1.11% on VSS and power 157.1 mW at TT on the workload (estimates, with
typical-only SRAM views), clock-pin slew 46.0 ps at TT, and port skew at most
38.8 ps against 55.6 ps. Coverage was 100% of lines and 99.7% of branches,
and the mutants check caught 30 of 30 and 19 of 20 in control. The own
checks passed: the chain reference, scan shift through all 16 chains (10,094
flops), the four-state simulation and the cell targets (SLVT 7.5%,
utilization 50.4%).
