Trial placement
===============

The first synthesis of the full RTL (commit 6129155, ``L0_ENTRIES`` 16) gave
50,089 cells and 6,524 um2 of logic. The floorplan script sized the core at
279.9 x 142.6 um for 48% utilization after the scan swap, larger than the
plan's 270 x 135 um because the logic with scan flops came to about 7,200 um2
against the plan's 5,500.

Run t1 placed the block without timing repair and missed setup by 297 ps::

    wns_setup_ss_ps -297.4
    tns_setup_ss_ps -323813.8
    utilization_pct 48.6
    cells 51790

Of the 3,000 worst endpoints, 1,307 were return-stack entries, 512 path
history entries and the rest P3 compare registers and queue flops. Nearly all
started at the redirect's index register. The first cycle of a redirect
judged whether its index named an allocated queue entry (a 6-bit subtract and
compare against the retire and issue pointers), and that decision gated the
squash that fans out to every speculative-state register::

    u_core.u_redirect.index_r[1]_reg/QN        73
    _70821_/Y (NAND2x1)                        483   allocation decision
    _75791_/Y (AND2x2)                         658   squash, 5 loads then buffers
    ...
    u_core.u_predict.agree_p3[0]_reg/D        1340   slack -297

The allocation check now runs as the redirect is accepted, from the port into
a flop (``allocated_r``), which the 610 ps input budget leaves room for. The
interface manual states the judgement against the pointers of the cycle in
which the redirect is presented. No other RTL path was changed.

Run t1r repaired setup on t1's placement (``repair_timing -setup``) and
reached -22.9 ps WNS and -693 ps TNS in about 20 minutes, which showed that
the remaining paths were sizing and buffering rather than structure. The
placement stage now repairs setup after legalization.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - cells
   * - t1
     - first placement, no repair
     - -297.4
     - -323,814
     - 51,790
   * - t1r
     - setup repair on t1
     - -22.9
     - -693
     -
   * - t2
     - allocation check at acceptance, setup repair in the flow
     - +0.4
     - 0
     - 51,697

Run t2 (commit 5b62fd9) met the placement target of the trial netlist, a WNS
no worse than 5% of the period (-56 ps), with 5.1% SLVT cells. It was timed
with ideal clocks and placement parasitics only. Hold, the clock tree, routing
and the fast corner were not run here.

L0 buffer size
--------------

Trial syntheses of the same RTL at four L0 sizes gave these cell counts.

.. list-table::
   :header-rows: 1

   * - ``L0_ENTRIES``
     - synthesized cells
     - logic area (um2)
   * - 12
     - 49,444
     - 6,412
   * - 14
     - 50,114
     - 6,480
   * - 16
     - 49,881
     - 6,520
   * - 20
     - 50,528
     - 6,648

The counts move by less than the run-to-run spread of the mapper (14 entries
gave more cells than 16), and all lie within 1.3% of 50,000. Placement was run
at 16 entries only, where it gave 51,697 placed cells. The planned 16 entries
were kept, because a smaller buffer would save under 500 cells and lose L0
capacity that the workload's taken branches use.
