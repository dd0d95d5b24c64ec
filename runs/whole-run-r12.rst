Run r12: A0 signed off, and B0 routed again from the guides
==========================================================

Run r12 repeats run r11's A0 flow from an empty build folder, signs A0 off
without run r9's stale pending row, and runs the B0 ECO with two changes to
its route.

How it was run
--------------

The A0 flow ran on a clean clone of 62e16c4 with an empty build folder:
``make -j 2 gds build/b0/synth/b0/1_synth.v THREADS=14``, which is the
first step of ``make signoff``. The clone was then moved forward to 9cde6dd,
whose changes touch only the B0 ECO (``eco/b0_eco.py``, ``eco/eco.mk``),
``signoff/pending`` and the specification, and the rest of ``make signoff``
ran there in its own order: A0's own checks and the sign-off tool
(``make -k -j 2 own-steps signoff-tool THREADS=14 SIGNOFF_FLAGS="-j 4
--record"``), then ``make b0-signoff`` with the same settings. Every A0
stage's content stamp holds the hashes of its input files, and none of them
changed between the two commits, so no A0 stage was built from other inputs
than those of 62e16c4. Run r12 is therefore not a single clean-checkout
``make signoff`` of one commit.

A0
--

Every A0 stage gave run r11's figures, at the same thread count (14) and
from the same inputs:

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

The router again ended with no marker after eight passes (22,114, 3,589,
2,217, 88, 11, 7, 7 and 0 markers), in 65.5 minutes with a peak of 31.4 GB,
and the route repair stage found no net over its bound. Synthesis to the end
of the detailed route took 85 minutes (15:32 to 16:57). The layout picture
drawn from run r12's final database is the same file, byte for byte, as run
r11's.

The sign-off tool (``-j 4 --record``, last check at 1,858 s) ended::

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

The worst setup path ends at the return stack's ``top_entry[43]`` and the
worst hold path at every corner runs from the input ``dp_hint_taken[0]`` to
``u_core.u_predict.hint_direction[0]``. IR drop was 1.03% on VDD and 1.11%
on VSS, power 157.1 mW at TT on the workload (both estimates, with
typical-only SRAM views), clock-pin slew 46.0 ps, port skew at most 38.8 ps,
coverage 100% of lines and 99.7% of branches, and the mutants check caught
30 of 30 and 19 of 20 in control. The figures that ``--record`` wrote to
``runs/signoff.csv`` and the timing and congestion excerpts equal run r11's.
The own checks passed: the chain reference, scan shift through all 16 chains
(10,094 flops), the four-state simulation and the cell targets (SLVT 7.5%,
utilization 50.4%).

B0 ECO: what changed
--------------------

Run r11's ECO took the wires of the 868 nets that it changed or that lay on
cells beside its changes, and routed them among A0's wires with the router's
incremental route. Three router runs stopped with DRT-1231 on the
scan-enable pins of flops that the ECO had not touched, and the fourth ended
with 3,513 markers. Two changes followed (bcb360c, 9cde6dd):

- The ECO now takes every signal net's wires and keeps every net's guide, so
  that the router routes the whole block from the guides, as the A0 flow's
  detailed route does; the incremental global route still gives the changed
  nets their guides. The ECO stops if a net that must be routed has no
  guide. On a small routed block (the flow's own example design) the same
  steps left no marker.
- Every A0 path then takes new wires, and A0 signs off with 0.3 ps of hold at
  FF. The ECO's own session, with the slow and fast corners loaded and A0's
  extracted parasitics, read that path at 8.4 ps at the fast corner, so a
  sweep of A0's endpoints under 8 ps in that session took 72 pins, most of them scan inputs, and
  missed it. The ECO therefore reads A0's sign-off hold reports of every mode
  and corner and puts a delay cell in front of each data pin under 3 ps,
  where setup spares it. The 3 ps floor is a choice, not a measurement.

Up to its global route on run r12's A0 database (``make b0-eco-grt``), the
ECO added 43 cells (7 flops, one A0 hold delay cell in front of
``hint_direction[0]_reg/D``), resized and moved none, and estimated setup
+47.4 ps worst and +266.2 ps through the new cells, hold +4.3 ps worst and
+18.3 ps through the new cells, and slew 262.8 ps worst.

B0 ECO: the run
---------------

``make b0-signoff`` ran the ECO on run r12's final A0 database and A0's
sign-off hold reports. It added 43 cells (the 7 flops, 33 gates, 2 buffers
from its slew repair and the A0 hold delay cell ``eco_a0_hold_014794`` in front
of ``hint_direction[0]_reg/D``), removed, resized and moved none, and took
the wires of all 60,237 signal nets. The router ended by itself with no
marker after nine passes, in 69.7 minutes on 14 threads with a peak of
35.1 GB:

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
     - 8
   * - markers left
     - 22,450
     - 3,526
     - 2,335
     - 54
     - 13
     - 9
     - 9
     - 1
     - 0

The markers per pass follow A0's own route (22,114, 3,589, 2,217, 88, 11, 7,
7, 0). No DRT-1231 stop came. Fill was put back where the ECO changed
nothing (218 fill cells taken out for new cells' sites, 23 added in the
gaps). The ECO's log, route and fill took 75 minutes in all (17:34 to 18:49).

B0's own checks passed: the power-grid compare (43,743 VDD and 45,179 VSS
shapes, none lost or added), the chain reference (10,101 scan flops, A0's
chains with the 7 new flops in one of them) and scan shift through all 16
chains. The sign-off tool (``-j 4 --record``, last check at 1,729 s)
ended::

    SIGNOFF PASS bpu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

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
     - +46.1
     - +185.2
     - +233.1
     - +14.2
     - +8.2
     - +3.8
   * - shift
     - +851.9
     - +936.3
     - +982.1
     - +14.2
     - +8.2
     - +3.8

The worst setup path at SS ends at ``u_core.u_predict.target_p3[9]``, and
the worst hold path at FF at the scan input of
``u_core.u_ras.g_entry[10].stored[2]``. The thinnest A0 hold path, which
got the delay cell, no longer binds. The frozen items (ports, pins, pin
order, outline, clock tree, placement) are unchanged, with the seven new
flops listed as the clock tree's exceptions; the goals passed with 43 cells
added and 0 moved. The tool counts 29,885 nets whose wires differ from A0's.
The worst slew rose from A0's 0.2628 ns to 0.281 ns at SS (``_71917_/B``),
against 0.32 ns and against the ECO's estimate of 0.2628 ns, since every net
was routed again. IR drop was 1.03% on VDD and 1.11% on VSS and power
157.2 mW at TT (estimates, typical-only SRAM views), clock-pin slew 43.0 ps,
port skew at most 38.2 ps, coverage 100% of lines and 99.7% of branches, and
the mutants check caught 30 of 30 and 19 of 20 in control.

Release bars on run r12's build
-------------------------------

``signoff run --release -j 4`` ran on run r12's build for both levels at
9943738, whose changes since 9cde6dd are records and the excerpt generator's
words only, each with its own ``--out``. The release runs also compare the
figures with ``runs/signoff.csv`` (the record check, 35 of 35 items), and
both passed::

    SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bpu_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Repeatability of the ECO
------------------------

After run r12, four runs of ``make b0-eco-grt`` on run r12's A0 database at
8 threads, with the same inputs, took the wires of 877, 903, 886 and 883
nets (the last at 14 threads in run r12 itself) and estimated 197.6 to
198.9 ps of slew on the new cells: the places of the new cells differed from
run to run. The ECO's Python iterates sets of names, whose order follows
Python's hash seed, which is drawn anew for each process. The ECO's make
rules now fix the seed (``PYTHONHASHSEED=0``), and two runs then printed the
same lines, 896 nets and 198.4 ps. Run r12's B0 database is therefore one of
several that the scripts of 9cde6dd can give, and the next run's will differ
from it. A0's flow gave the same database in runs r11 and r12, byte for
byte in its picture, so its Python stages were not changed.

What stays open
---------------

Both levels pass, but no single commit has yet had a clean-checkout
``make signoff`` from an empty build folder: run r12's A0 flow was built at
62e16c4 and its sign-offs and B0 ECO ran at 9cde6dd, on stage stamps that
were equal at both commits. That run, about four hours on 14 threads
(85 minutes of A0 flow, 31 of A0 sign-off, 75 of ECO, 30 of B0 sign-off and
the own checks between), is what release 1.0 needs.
