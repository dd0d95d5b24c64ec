Whole run r7 from a clean checkout
==================================

Run r7 is one ``make signoff THREADS=12`` in a fresh clone of 1f9098a,
started at 11:32. It built every A0 stage from synthesis to GDS, the views and
the project's own checks, ran the sign-off tool on A0, and ran the B0 ECO with
B0's own checks and sign-off beside it. A0 reached GDS at 15:54 (4 h 22 min),
and the run ended at 17:15 with B0's sign-off (5 h 43 min). ``make signoff``
exited with an error, because B0's sign-off ended SIGNOFF FAIL. While the A0 flow ran, the clone was
brought forward to 985a2f4 (12:30) and efa779a (15:17), ahead of the repair
on the routed database. Between 1f9098a and efa779a no input of an A0 stage
changed (the B0 ECO script, the Makefile's sign-off recipe, the proofs of the
surviving mutant and documents), so the A0 result is that of a clean
checkout of efa779a. B0 ran with efa779a's ECO script. The B0 netlist was
synthesized at 11:34 by ``make build/b0/synth/b0/1_synth.v`` beside the A0
flow, as 985a2f4 makes ``make signoff`` do.

Setup is at SS and hold at SS and FF, with the specification's uncertainties,
5% OCV and 10% on the SRAMs, whose views are typical only, so every slack
through a macro is an estimate.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - WNS setup SS (ps)
     - TNS setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - cells
     - utilization
   * - synthesis
     - 11:33
     -
     -
     -
     -
     - 52,545
     -
   * - placement (ideal clocks)
     - 11:56
     - +2.4
     - 0
     -
     -
     - 54,266
     - 48.8%
   * - clock tree
     - 12:15
     - +1.3
     - 0
     - +0.6
     - -21.7
     - 58,736
     - 50.3%
   * - global route
     - 12:26
     - -5.8
     - -40.3
     - +20.3
     - +1.4
     - 59,502
     - 50.5%
   * - detailed route, five passes
     - 15:22
     - -22.9
     - -94.4
     - +14.8
     - +3.5
     - 59,502
     - 50.5%
   * - repair on the routed database and held route
     - 15:48
     - -8.9
     - -29.4
     - +14.6
     - +7.2
     - 59,617
     - 50.5%

Every stage's figures equal those of runs r2, r3 and r5, and the router left
the same counts after each pass as in run r3 (23,568, 3,435, 2,623, 114 and
12), so the flow repeats exactly from a clean checkout on 12 threads as well.
On 12 threads the detailed route took 2 h 49 min (r3: 3 h 49 min on 8) at a
peak of 31.3 GB, with passes of 43, 51, 42, 24 and 9 min. Global route had no
overflow. The repair on the routed database changed the same 370 nets and
added the same 115 cells as in run r5, and its held route took 17 min on 12
threads and left the same 35 markers.

A0 sign-off
-----------

Fill, GDS and the views followed by 15:57, and the sign-off tool ran on A0
from 15:54 to about 16:40. Its verdict was SIGNOFF OPEN: 24 checks passed,
and every check that failed is on a pending row. Against run r5, whose final
database had the same figures, the verdict moved from FAIL to OPEN because
the record check now matches ``runs/signoff.csv`` and the rows of checks that
pass were removed after r5.

.. list-table::
   :header-rows: 1

   * - check
     - run r7, A0
   * - slack
     - setup -8.9 ps at SS on 15 of 21,308 endpoints (58.9 ps in all), from
       ``u_core.u_queue.g_checkpoint[2].u_regfile.u_macro/rdata_out[10]`` to
       ``u_core.u_ras.top_entry[8]``; +120.1 ps at TT and +187.5 ps at FF.
       Hold +17.4, +13.2 and +7.2 ps at SS, TT and FF in both modes. Shift
       setup +813.4 ps at SS.
   * - routing
     - 172 items: 48 corner spacing on M2 and 98 on M3, 14 shorts on M2, and
       12 end-of-line and spacing items, each at a net that the held route
       routed; 624,253 um of wire and 700,696 vias
   * - lvs
     - the same 14 shorts on M2
   * - drc
     - 16 M2.S.6 and 46 M3.S.6 corner-to-corner markers (87 of 435 windows)
   * - electrical, clocks, ir, power
     - pass; IR drop 1.43% on VDD, power 156.9 mW at TT (both estimates)

The project's own checks passed: scan shift through all 16 chains of the
final netlist (9,872 flops), the chain reference, the four-state simulation
and the cell targets (6.3% SLVT of 59,617 cells, 50.5% utilization).

B0
--

The B0 ECO ran on r7's final A0 database from 15:54 to 16:29. It joined the
new loads of ``core_rst_n`` and ``scan_mode`` to the nets behind the ports'
buffers (``net1236`` behind ``wire1236``, and ``_23140_``), sized five new
gates up, and the resizer's setup repair, with every A0 cell and every A0 net
that no new cell reads held by dont_touch, added two buffers. On placement
estimates it found one violating endpoint and ended at +21.6 ps. The ECO added
40 cells (the four counter flops on clock leaves 170, 171 and 76 and in the
scan chain in front of ``u_core.u_indirect.g_table[2].write_data[2]``) and
moved none. The held route kept 60,495 nets and routed 666 in 22 min on 12
threads at a peak of 17.2 GB, and left 1,529, 210, 179, 15 and 2 violations.
Fill went back around the new cells (186 fill cells taken out, 30 added).
B0's chains are A0's with the four counter flops added, and they shift.

B0's sign-off ran from about 16:33 to 17:15 and ended SIGNOFF FAIL, with 24
checks passed, lock and frozen among them, and goals met (40 cells added, none
moved, no lost prediction cycle). Record failed alone, because setup moved from
the recorded -48.0 ps to -21.1 ps, outside its tolerance of 22 ps; the slack
check was then run alone with ``--record``. Open on pending rows:

.. list-table::
   :header-rows: 1

   * - check
     - run r5, B0
     - run r7, B0
   * - slack
     - setup -48.0 ps at SS (15 endpoints, 104.3 ps), into
       ``alternate_count[3]``
     - setup -21.1 ps at SS (19 endpoints, 91.4 ps), from
       ``u_core.u_commit.metadata_c2[27]`` through A0's compare logic into
       ``alternate_count[1]``; hold +7.2 ps at FF
   * - electrical
     - ``core_rst_n`` meets a new NAND2 ahead of its buffer
     - no port fault; 5 input pins of new cells over the 0.32 ns slew limit
       at SS (worst ``eco_81741/C``, 0.3235 ns)
   * - routing
     - 377 items
     - 304 items: 278 corner spacing on M2 and M3, 14 M2 shorts, 12 end-of-line
       and spacing items, A0's 172 included
   * - lvs
     - 16 shorts
     - A0's 14 shorts
   * - drc
     - 32 M2.S.6 and 130 M3.S.6
     - 31 M2.S.6 and 100 M3.S.6

The worst B0 path spends 0.54 ns in A0's fan-out buffers and compare logic,
which the ECO's repair may not touch, and the new cells' estimates were 43 ps
optimistic against the extracted result. The slew misses sit on the inputs
that the new gates' fan-out drives, which the ECO sizes for setup only.

What was not run
----------------

The sign-off tool's lock check found no lock beside the clone of A0's run
and reported N/A. A link to the lock was added before B0's sign-off, whose
lock check passed, and ``signoff run signoff/bpu.toml --only lock`` in the
main checkout at the same commit passed.
