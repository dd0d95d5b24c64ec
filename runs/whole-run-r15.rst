Run r15: A0 laid out again after three RTL mends
================================================

Three faults seen at the ports needed RTL changes after the freeze (commit
c5d00c8). The redirect's rollback pointer was formed one cycle after its
allocation, from a retire pointer that a block-end record could have moved,
and prediction then stopped for good. The AHB subordinate and the core half of
the handshake read the other domain's reset synchronizer output, which falls
asynchronously, as data, so a core reset could leave the subordinate's one-hot
state with no bit set. ``ahb_hreadyout`` could be low after the first edge of
the power-up reset. The mends add 6 flops for the rollback pointer, 4 flops in
two further two-stage synchronizers and one bit of the subordinate's wait
count, and keep the subordinate's state in its binary code.

A0 was laid out again from the RTL, not changed by an ECO on its routed
database. The mends change the synthesized logic of three units, the machine
held no routed A0 database to start an ECO from, and a new run keeps ``make``
able to rebuild A0 from its RTL. No ECO script or patch was written for the
mends.

How it was run
--------------

A clone of c5d00c8 with an empty build folder ran ``make gds`` and B0's
synthesis with ``THREADS=14`` from 22:13. The route repair stage failed, was
changed (98fb635) and ran again in the same build folder, and ``make`` redid
only that stage and the ones after it. The A0 half of ``make signoff``
(``make -k -j 2 own-steps signoff-tool THREADS=14 SIGNOFF_FLAGS="-j 4"``)
then ran at 98fb635 from 02:32 to 03:04. The commits after c5d00c8 change no
input of the stages before the route repair. The B0 ECO and B0's sign-off
were not run.

A0 stages
---------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - cells
     - utilization
   * - placement (ideal clocks)
     - +25.1
     - not run
     - not run
     - 55,304
     - 49.3%
   * - clock tree
     - -0.9
     - +8.6
     - -9.4
     - 59,462
     - 50.7%
   * - global route
     - +22.6
     - +14.1
     - +7.4
     - 60,210
     - 50.9%
   * - detailed route (extracted)
     - +33.2
     - +5.1
     - +1.2
     - 60,210
     - 50.9%
   * - route repair, whole-block route (extracted)
     - +35.1
     - +3.7
     - -0.1
     - 60,214
     - 50.9%

Global route had no overflow. The detailed route ended with no marker after
seven passes (22,522, 3,574, 2,522, 87, 9, 9 and 0), in 72.3 minutes with a
peak of 31.9 GB.

Route repair
------------

On the extracted wires one net was over the slew limit at SS::

    route_repair: extracted: 21 slew violations (worst clone15154/A 383.7 ps), 0 capacitance violations, setup 33.2 ps, hold 1.2 ps

All 21 pins are loads of ``net8257``, which placement's repair made: a
``BUFx6f_ASAP7_75t_SL`` at x = 201.8 um drives 46 pins about 50 um to its
east. The repair put 4 buffers on it. The first run of the stage (c5d00c8)
then took the wires of 166 nets and routed them among the held wires. The
router stopped twice with DRT-1231, on the D pins of two return-stack flops,
and after the third start kept 1,431 markers (1,142 metal spacing, 132
end-of-line keep-out, 125 shorts) through its last passes::

    route_repair: 166 nets routed anew, 1431 violations left by the router

This is the behaviour of the B0 route of only the changed nets in run r14.
The stage now takes the wires of every signal net and routes the block again
from its guides, as the B0 ECO does (98fb635). That route ended with no
marker after 36 passes (23,007, 3,172, 2,387, 69, 2, 2, then 1 for 29 passes,
then 0), in 61.0 minutes with a peak of 33.7 GB::

    route_repair: 61710 nets routed anew from their guides, 0 violations left by the router
    route_repair: extracted after the repair: 0 slew violations, 0 capacitance violations, setup 35.1 ps, hold -0.1 ps

With the new wires the worst hold at FF fell from +1.2 to -0.1 ps, and the
stage has no hold repair after its route.

Sign-off
--------

The sign-off tool (last check at 1,790 s) ended::

    FAIL  slack        37 of 39 items passed, 424 s
            fail hold/func/FF: -0.000129 ns (at least 0), u_core.u_predict.block_p1[79]_reg/QN to u_core.u_history.g_group[24].stored[2]_reg/SI; 1 of 21752 endpoints miss, by 0.000129 ns in all
    FAIL  record       34 of 35 items passed, 0 s
            fail cell_area_um2: 8657.3, recorded as 8482.1 (within 170)
    SIGNOFF FAIL bpu (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The hold miss is one scan path at FF, in both modes, by 0.13 ps. The record
check compares with ``runs/signoff.csv``, which holds release 1.0's figures
and was not rewritten in this run. Sign-off slack, in ps:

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
     - +35.0
     - +164.0
     - +214.4
     - +3.7
     - +2.8
     - -0.1
   * - shift
     - +788.8
     - +891.2
     - +949.1
     - +3.7
     - +2.8
     - -0.1

Every other check passed: routing, DRC, LVS, electrical (slew, capacitance
and fanout), crossings with the further synchronizers, equivalence, the
bench on RTL and netlists, coverage (100% of lines, 99.7% of branches) and
mutants (30 of 30, 19 of 20 in control, the listed survivor). IR drop was
1.11% and power 157.3 mW at TT (estimates, typical-only SRAM views),
clock-pin slew 43.4 ps and port skew at most 40.9 ps. The own checks passed:
the chain reference (10,097 scan flops, 28 synchronizer flops), scan shift
through all 16 chains, the four-state simulation (324 cycles), the reset
split and the cell targets (SLVT 9.3%, utilization 50.9%), and A0's views
were built.

What stays open
---------------

A0 misses hold at FF by 0.13 ps on one scan path, so A0 is not signed off at
this commit; a hold repair on the routed database, or hold repair in the
route repair stage before its whole-block route, is the next step. The B0 ECO
was not run on this A0, so B0 has no database or sign-off of the mended RTL,
and release 1.0's B0 is of the RTL before the mends.
