Run r8: timing closed ahead of a detailed route that ends the routing
=====================================================================

Run r7 reached sign-off with every A0 routing, LVS and DRC item at a net of
the held route, which wired the repair made on the routed database, and with
setup 8.9 ps short on the return stack's restore select. Run r8 removes both
causes: the restore starts from registered checkpoint data (commit d682e1a),
the held route and the repair after the detailed route leave the A0 flow, the
router runs until no marker is left, and every repair ahead of it aims at a
setup margin measured on run r7.

Where run r7 lost its slack
---------------------------

Run r7's databases were timed again at SS in mode ``func``, global route on
its own parasitic estimates and detailed route on the extracted SPEF, and the
two were compared endpoint by endpoint. Over the 100 worst endpoints after the
detailed route, the slack moved by a median of 0 ps from global route, ten
endpoints lost more than 20 ps and the worst lost 53.5 ps.

.. list-table::
   :header-rows: 1

   * - endpoints (unit of the endpoint)
     - count
     - mean shift (ps)
     - worst shift (ps)
   * - queue stage registers, from P3
     - 9
     - -37.9
     - -53.5
   * - return stack
     - 24
     - -7.3
     - -20.3
   * - P3 prediction
     - 13
     - -6.1
     - -21.7
   * - path history
     - 8
     - -3.3
     - -12.0
   * - next-block registers
     - 12
     - +2.4
     - -10.2
   * - redirect input registers
     - 25
     - +5.4
     - -2.1
   * - L0 buffer
     - 5
     - +8.1
     - +6.7
   * - AHB registers
     - 4
     - +19.2
     - +14.8

The queue's stage registers stand with the queue macros that they write
(x 216 to 240 um), while the P3 registers that feed them stand at the centre
(``u_predict.slot_p3[10]`` at 137.1, 77.4). On the worst of these paths the
data path grew from 963 to 1,002 ps between the two stages, the extracted net
capacitance being 13 to 22% above the estimate on its longer nets. At global
route only 282 endpoints lay within 40 ps of a miss, so ``SETUP_MARGIN`` was
set to 40 ps for the repairs at placement, after the tree and at global route,
which now may also buffer, size and clone.

Where the worst paths run
-------------------------

The 20 worst endpoints were listed at each stage with the places of their
start and end. Three kinds of path cross the die because of where a unit or
macro stands.

* The checkpoint register file (``u_queue.g_checkpoint[2]``, read clock at
  229.4, 109.9) to the return stack's top (``u_ras.top_entry``, x 144.9 to
  199.7), 119 to 126 um, the worst routed path at -22.9 ps. The return
  stack's 1,632 entry flops spread from x 142.9 to 257.8 and its top sits
  beside the next-block mux, so the restore crosses the centre band twice
  (240.5 um pin to pin). The RTL change takes the register file's read off
  this path, so the floorplan was left as it is.
* P3 to the queue's stage registers, 81 to 104 um at -9.3 and -7.3 ps. The
  stage registers follow the macros that they write. The 40 ps margin covers
  this class. Placing the queue column further west, or a region for the
  stage registers, are the floorplan changes left if it does not.
* Before the tree only, indirect tables 2 and 3 to ``target_p3`` and
  ``other_p3`` (80 to 111 um). None of these is among the 20 worst after the
  tree.

No worst path at any stage touches the queue's metadata flops in the west
half of the centre band, which stand beside their reader, the commit
pipeline, or an ``fq_`` pin. The path history stands at the east end beside
the queue column (x 233 to 284, y 89 to 105), not in a corner. Nothing in the
floorplan scripts was changed for run r8.

The first pass of run r7's detailed route
------------------------------------------

Pass 0 left 23,568 markers, 13,562 of them on M2 (6,954 end-of-line
keep-out, 3,466 recheck, 1,498 shorts, 1,182 end-of-line), 4,922 on M3 and
3,290 on M4. That mix is what pin access in dense rows gives, but the router
wrote only its last pass's markers, so their places are not known. Placement
density is 0.306 over the core and 0.434 in the centre band, with the densest
10 um bins (0.60 to 0.64) around the L0 buffer and the next-block logic. No
padding or density change was made for run r8. Its route writes each pass's
markers, so the next change can be judged from their places.

The run
-------

Run r8 is ``make gds THREADS=10`` in a fresh clone of 99fc4d6, started at
18:28 beside the synthesis of the B0 netlist, followed at 22:00 by
``make signoff THREADS=10 SIGNOFF_FLAGS="-j 4 --record"`` once the clone was
brought forward to 04d5658. No input of an A0 stage changed between the two
commits (the B0 patches and ECO script, the testbench, the views, the
documents and the report excerpts changed), so the A0 stages were not run
again. Setup is at SS and hold at SS and FF, with the specification's
uncertainties, 5% OCV and 10% on the SRAMs, whose views are typical only, so
every slack through a macro is an estimate.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS setup SS (ps)
     - TNS setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - cells
     - utilization
   * - synthesis
     -
     -
     -
     -
     - 52,695
     -
   * - placement (ideal clocks)
     - +32.4
     - 0
     -
     -
     - 53,937
     - 48.8%
   * - clock tree
     - +36.1
     - 0
     - +10.7
     - -3.1
     - 58,011
     - 50.2%
   * - global route
     - +15.6
     - 0
     - +23.9
     - +8.0
     - 58,468
     - 50.3%
   * - detailed route, extracted
     - +7.6
     - 0
     - +19.1
     - +4.8
     - 58,468
     - 50.3%

Synthesis to global route took 29 minutes and the detailed route 2 h 51 min
on 10 threads, with a peak of 29.3 GB. The router ran eight passes and
stopped by itself with no marker left:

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
   * - markers after it
     - 22,497
     - 3,344
     - 2,437
     - 100
     - 18
     - 15
     - 15
     - 0
   * - minutes
     - 36.8
     - 50.5
     - 40.6
     - 20.8
     - 8.4
     - 2.5
     - 0.7
     - 10.8

Passes 4 to 6 work on the guides' tiles and pass 7 on the stubborn tiles,
where the last 15 markers (spacing to ``VSS`` vias on M3, end-of-line pairs
on M2 and two at macro pins) were cleared. Of pass 1's 3,344 markers, 1,710
were on M2 and 993 on M3, 3,028 lay in the centre band (y 42 to 102 um) and
1,394 in its stretch from x 150 to 230 um, which holds the return-stack
entries and the BTB select and is 28% of the band. Pass 2 kept the same
pattern (2,244 of 2,437 in the band, 1,093 in that stretch). That is the
place for padding or a lower density if the first passes are to be
shortened.

The worst setup path after the detailed route runs from
``u_core.u_redirect.start_r`` to ``u_core.u_ras.top_entry[10]`` (+7.6 ps),
the restore select, now starting at a flop. The worst of global route,
``fq_ready`` to the read enable of the first payload register file
(+15.6 ps), met with more room.

Sign-off of A0
--------------

``make signoff`` built A0's views, ran the project's own checks and ran the
sign-off tool with ``-j 4 --record``, which wrote ``runs/signoff.csv``. The
tool ended SIGNOFF FAIL with 23 checks passed:

::

    FAIL  routing      6 of 7 items passed, 2322 s
            fail pending/*: nothing fails under the pending row bpu:routing: remove the row
    FAIL  drc          3 of 4 items passed, 3145 s
            fail pending/*: nothing fails under the pending row bpu:drc: remove the row
    FAIL  lvs          7 of 8 items passed, 489 s
            fail pending/*: nothing fails under the pending row bpu:lvs: remove the row
    FAIL  slack        39 of 40 items passed, 993 s
            fail pending/*: nothing fails under the pending row bpu:slack: remove the row
    FAIL  electrical   11 of 13 items passed, 988 s
            fail slew/func/SS: 1 pins over; worst input_hold_5314534/A 0.3201 ns (at most 0.32)
    SIGNOFF FAIL bpu (not signed off): 23 passed; failed: routing, drc, lvs, slack, electrical

Routing, DRC, LVS and slack found nothing: they failed on run r7's pending
rows, which are removed. The tool was run again on the same build with the
new pending rows (``signoff run signoff/bpu.toml -j 8`` at 423c760, 34
minutes)::

    SIGNOFF OPEN bpu (not signed off): 28 passed; open: electrical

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
     - +7.6
     - +189.5
     - +235.9
     - +15.4
     - +7.1
     - +3.3
   * - shift
     - +853.9
     - +937.5
     - +982.5
     - +15.4
     - +7.1
     - +3.3

IR drop was 1.03% on VDD and 1.11% on VSS, power 157.0 mW at TT on the
workload (both estimates, with typical-only SRAM views), clock-pin slew
43.1 ps at TT, and the port skew at most 39.3 ps against 55.6 ps. The own
checks passed: the chain reference, scan shift through all 16 chains
(10,094 flops), the four-state simulation, and the cell targets (SLVT 7.7%,
utilization 50.3%).

The one real miss is the slew of one pin. ``rf_in_data[198]``'s port buffer,
a BUFx2 at (278, 144) um by the north edge, drives a 124 um net to the delay
cell that global route put in front of its register at (277, 20) um. Global
route estimated the net at 19.5 fF of wire and 0.179 ns of slew; the
extraction gives 26.6 fF and 0.3201 ns.

The B0 ECO
----------

The B0 ECO ran beside A0's sign-off on the new scripts: 42 cells added
(7 flops, on ungated leaves and in one chain ahead of
``u_core.u_queue.stored[11][59]``), none resized or moved, with estimates of
+501.1 ps of setup and +12.2 ps of hold through the new cells and 0.199 ns of
slew on them. It took the wires of 874 nets away. Its detailed route, every
net regular, reached 40% of its first pass in 12 minutes with 1,377 markers
and 28 GB, and then the out-of-memory killer stopped it, as it had been set
to do ahead of A0's sign-off. No B0 database, GDS or sign-off came from run
r8.

Fixes tried for the slew after the run
--------------------------------------

Both were judged at global route on run r8's placed database (``make grt``
from ``4_gpl.odb``), not routed.

.. list-table::
   :header-rows: 1

   * - change
     - placement
     - clock tree
     - global route setup SS
     - global route hold FF
     - cells
   * - none (run r8)
     - +32.4
     - +36.1
     - +15.6
     - +8.0
     - 58,468
   * - every net over 80 um buffered at placement and global route
     - +38.3
     - +33.0
     - -15.8
     - -10.3
     - 60,429
   * - BUFx4 in place of BUFx2 as input port buffers
     - +28.5
     - +29.4
     - -2.9
     - +8.0
     - 58,485
   * - BUFx4 for the 289 refill input port buffers alone
     - +32.4
     - +37.0
     - +37.2
     - +8.0
     - 58,458

A wire-length bound of 80 um buffered 1,304 nets at placement and 374 more
at global route (the resizer warns that a bound under 151 um adds wire
delay), and the hold repair then left -10.3 ps at FF on the return stack's
read registers while setup fell to -15.8 ps on ``block_p2`` to
``read_stored``. It was committed (0cbd774) and reverted (863fe93). Stronger
input buffers load every input port more, and the worst path at global
route, ``fq_ready`` to the payload register file's read enable, fell from
+15.6 to -2.9 ps. Neither was kept. The third trial makes only the refill
inputs' 289 port buffers BUFx4, since the failing net is one of them and
those nets run from the north edge to registers anywhere along the strip.
Global route then ended at +37.2 ps of setup and +8.0 ps of hold at FF, and
that change is in the flow from the commit after this record. Whether it
clears the slew at sign-off is not known until the next routed run.

Not checked
-----------

The positions of pass 0's markers, which the router does not write. The two
slew fixes were not routed. The B0 database was not built, so B0 has no
figure of its own from this run beyond the ECO's estimates.
