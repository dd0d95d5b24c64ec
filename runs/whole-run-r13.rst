Run r13: one commit from an empty build folder, release 1.0
============================================================

Run r13 is the single clean-checkout ``make signoff`` that release 1.0 needs.
Runs r11 and r12 had built A0 and B0 at different commits, and B0's ECO had
since been given a fixed Python hash seed (416b210).

How it was run
--------------

A fresh clone of bbf0994 with an empty build folder ran ``make signoff
THREADS=14 SIGNOFF_FLAGS="-j 4 --record"`` by itself, from 22:08 to
02:09 the next day. The run changed no file of the clone
except the records that it writes itself: ``--record`` rewrote
``runs/signoff.csv`` with the same figures for A0 and new ones for B0, and
the excerpt step rewrote B0's excerpts in ``runs/excerpts``. The machine was a new one of the same kind as run
r12's.

A0
--

Every A0 stage gave the figures of runs r11 and r12, at the same thread
count (14) and from the same inputs:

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

The router ended with no marker after eight passes (22,114, 3,589, 2,217,
88, 11, 7, 7 and 0 markers), in 69.8 minutes with a peak of 31.9 GB, and the
route repair stage found no net over its bound. Synthesis to the end of the
detailed route took 92 minutes (22:08 to 23:40). The layout picture drawn
from run r13's final database by ``scripts/layout_picture.py`` is the same
file, byte for byte, as that of runs r11 and r12.

The sign-off tool (last check at 1,860 s) ended::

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

Every other A0 figure in the sign-off report equals run r12's: IR drop 1.03%
on VDD and 1.11% on VSS, power 157.1 mW at TT on the workload (both
estimates, with typical-only SRAM views), clock-pin slew 46.0 ps, port skew
at most 38.8 ps, coverage 100% of lines and 99.7% of branches, and 30 of 30
mutants caught, 19 of 20 in control. The own checks passed: the chain
reference, scan shift through all 16 chains (10,094 flops), the four-state
simulation (324 cycles) and the cell targets (SLVT 7.5%, utilization
50.4%).

B0
--

The ECO ran with the make rule's fixed hash seed on run r13's final A0
database and A0's sign-off hold reports, and printed the same lines as the
two seeded trial runs after run r12: 896 nets lose their wires, an estimate
of 198.4 ps of slew on the new cells (262.8 ps worst, against 320) and setup
+47.4 ps worst. It added 43 cells (the 7 flops, 33 gates, 2 buffers from its
slew repair and the A0 hold delay cell ``eco_a0_hold_014794`` in front of
``hint_direction[0]_reg/D``), removed, resized and moved none, and took the
wires of all 60,237 signal nets. The router ended by itself with no marker
after seven passes, in 67.2 minutes on 14 threads with a peak of 34.3 GB:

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
   * - markers left
     - 22,596
     - 3,393
     - 2,426
     - 54
     - 5
     - 5
     - 0

Fill was put back where the ECO changed nothing (217 fill cells taken out, 21
added). The ECO, route and fill took 73 minutes (00:16 to 01:29).

B0's own checks passed: the power-grid compare (43,743 VDD and 45,179 VSS
shapes, none lost or added), the chain reference (10,101 scan flops, the 7
new flops in chain 3, which grew from 663 to 670) and scan shift through all
16 chains. The sign-off tool (last check at 1,799 s) ended::

    SIGNOFF PASS bpu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off slack, in ps, with run r12's B0 in the last row for comparison:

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
     - +46.3
     - +184.0
     - +231.2
     - +15.9
     - +9.7
     - +4.9
   * - shift
     - +851.4
     - +935.8
     - +981.6
     - +15.9
     - +9.7
     - +4.9
   * - func, run r12
     - +46.1
     - +185.2
     - +233.1
     - +14.2
     - +8.2
     - +3.8

The worst setup path at SS is again A0's, from ``u_redirect.restart_reg`` to
the return stack's ``top_entry[43]``. The worst hold path at FF runs into the
scan input of ``u_core.u_ras.g_entry[23].stored[7]``, and at SS and TT into
the scan input of an event counter. The frozen items are unchanged, with the
seven new flops as the clock tree's exceptions, and the goals passed with 43
cells added and 0 moved. The tool counts 29,768 nets whose wires differ from
A0's. The worst slew rose from A0's 0.2628 ns to 0.2865 ns at SS
(``_71976_/B``), against 0.32 ns and against the ECO's estimate of
0.2628 ns, since every net was routed again. IR drop was 1.03% on VDD and
1.11% on VSS and power 157.2 mW at TT (estimates, typical-only SRAM views),
clock-pin slew 44.2 ps, port skew at most 39.2 ps, coverage 100% of lines
and 99.7% of branches, and the mutants check caught 30 of 30 and 19 of 20 in
control. The throughput figures of both benches equal run r12's.

Release bars
------------

After the run, ``signoff run --release -j 6`` ran on run r13's build for
each level with its own ``--out``, from 02:09 to 02:39, with the two levels
side by side. The clone's only changes then were the figures that
``--record`` had written to ``runs/signoff.csv``, which the release runs
compare with the measured ones (the record check, 35 of 35 items for each
level). Both passed::

    SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bpu_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

What stays open
---------------

Nothing of the sign-off is open, and ``signoff/pending`` is empty. The
weaknesses that the README lists stand: A0 keeps 0.3 ps of hold at FF on
one input path, the 3 ps floor of the ECO's A0 hold repair is a choice, the
A0 flow's Python stages still run with a drawn hash seed (they gave the same
database in runs r11, r12 and r13), and B0's slew margin shrinks when every
net is routed again.
