Run r16: hold stage on run r15's A0, and B0 on the mended RTL
=============================================================

Run r15 left A0 0.13 ps short of hold at FF on one scan path, after the
route repair's whole-block route had given every net new wires. The flow
now has a hold stage after the route repair (commit 5172f5c). It times the
repaired database at FF, SS and TT on its extracted wires, and gives the
driver or the launching cell of every endpoint under 3 ps of hold the next
slower threshold-voltage flavour where that cell keeps 10 ps of setup. The
flavours of a cell in the kit's libraries have the same footprint and pin
shapes, which the stage checks, so no wire is touched and the route stays
as it was. A delay cell would have needed a further route, and the route
repair had shown that a route among held wires does not end clean.

How it was run
--------------

The clone of run r15 was moved to 5172f5c, and ``make hold THREADS=14``
ran the new stage alone from 03:44. The stamps of every earlier stage held
the same content, so synthesis, floorplan, placement, clock tree, global
route, detailed route and route repair were not run again; their products
are those of run r15, built from c5d00c8 and, for the route repair, 98fb635.
No commit after c5d00c8 changes an input of those stages other than the
route repair's. ``make signoff THREADS=14 SIGNOFF_FLAGS="-j 4 --record"``
then ran from 03:47: the final stage, GDS, A0's views and own checks, A0's
sign-off, the B0 ECO on the new A0 database, and B0's views, own checks and
sign-off. B0's bench failed there, and B0's views, own checks and sign-off
ran again at 9d70e76 with ``make b0-signoff`` and the same flags (below). A
clean checkout was not run end to end at either commit.

Hold stage
----------

The stage found nine endpoints under 3 ps, every one a scan input fed
straight from the ``QN`` pin of the chain's previous flop, and swapped each
launching flop from ``SDFHx1_ASAP7_75t_L`` to ``SDFHx1_ASAP7_75t_R``::

    hold_swap: before: setup 34.60 ps, hold -0.13 ps
    hold_swap: round 1: 9 endpoints under 3 ps of hold
    hold_swap: u_core.u_predict.block_p1\[79\]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R for u_core.u_history.g_group[24].stored[2]_reg/SI: hold -0.13 -> 7.52 ps, setup 885.71 ps
    hold_swap: u_core.u_predict.hint_block\[0\]_reg SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R for u_core.u_l0.g_entry[1].stored[53]_reg/SI: hold 2.27 -> 10.44 ps, setup 74.97 ps
    hold_swap: round 2: 0 endpoints under 3 ps of hold
    hold_swap: after: 9 cells swapped, setup 34.60 ps, hold 3.21 ps, 0 endpoints under 3 ps

Each swap added 7.7 to 8.5 ps of hold at FF. The setup figure is the worst
setup through the swapped flop's output, lowest for ``hint_block[0]``. The
stage took 2.8 minutes. The final stage, which adds fill and extracts again,
and the layout picture show the same block as run r15, since no cell moved.

The stage's failure was seen once on the same database, from a copy of the
script outside the tree with the setup floor raised to 10,000 ps: it kept
every flop, and stopped with exit status 2::

    hold_swap: FAIL setup 34.60 ps and hold -0.13 ps after the swaps

A0 sign-off
-----------

The sign-off tool ran from 03:55 to 04:25 (last check at 2,025 s)::

    PASS  slack        39 of 39 items passed, 559 s
    N/A   record       33 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bpu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had no lock to compare against from the clone's folder and
was not applicable in this run; the release runs below compared it. Sign-off
slack, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, run r15
     - +35.0
     - +164.0
     - +214.4
     - +3.7
     - +2.8
     - -0.1
   * - func, run r16
     - +35.0
     - +164.0
     - +214.4
     - +8.4
     - +7.3
     - +3.2
   * - shift, run r16
     - +788.8
     - +891.2
     - +949.1
     - +8.4
     - +7.3
     - +3.2

The worst hold at FF (3.212 ps) equals the stage's own figure. The worst
hold endpoint at SS and TT moved to another scan path, since the swapped
flops also launched the thinnest paths there. Every other figure equals run
r15's: 60,214 cells, 50.9% utilization, SLVT 9.3%, IR drop 1.11% and power
157.3 mW at TT (estimates, typical-only SRAM views), clock-pin slew 43.4 ps,
port skew at most 40.9 ps, coverage 100% of lines and 99.7% of branches, and
mutants 30 of 30 and 19 of 20 in control. The own checks passed: the chain
reference (10,097 scan flops), scan shift through all 16 chains, the
four-state simulation (324 cycles), the reset split and the cell targets,
and A0's views were built.

B0 ECO
------

The B0 ECO ran on the new A0 database from 04:25 to 05:42. A0 had no data
pin under the ECO's 3 ps hold floor, so the ECO's A0 hold repair added no
cell. The whole-block route ended clean after seven passes (22,811, 3,411,
2,481, 77, 3, 3 and 0) in 68 minutes, with a peak of 37.4 GB::

    b0_eco: cells added 40 (7 flops), removed 0, resized 0, moved 0
    b0_eco: 61751 nets routed anew from their guides, 0 violations left by the router

The 40 cells are the 38 of the change, one buffer of its slew repair and
one delay cell on a new hold path. The seven new flops went into scan chain
4, which grew from 664 to 671 flops.

B0 sign-off
-----------

B0's first sign-off in ``make signoff`` failed its bench on one run::

    FAIL  bench        15 of 16 items passed, 308 s
            fail run/test=end_redirect,seed=10: BENCH FAIL cycle 268: unknown test end_redirect

The patched copy of the sources under ``build/b0`` is made by the rule of
B0's netlist, which depends on the RTL and the patches but not on the
bench. That netlist was up to date from run r15, so the copy was still the
one made at c5d00c8, before the bench gained ``+test=end_redirect``. A build
from a clean checkout makes the copy afresh and does not meet this. That
sign-off was stopped after its rtl check, and ``b0-signoff`` now copies and
patches the sources before it runs (9d70e76). ``make b0-signoff THREADS=14
SIGNOFF_FLAGS="-j 4 --record"`` then ran from 06:06 to 07:00 on the same B0
database::

    PASS  bench        16 of 16 items passed, 298 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS bpu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off slack of B0, in ps:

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
     - +33.7
     - +164.9
     - +215.1
     - +6.8
     - +6.3
     - +2.1
   * - shift
     - +783.4
     - +887.1
     - +946.0
     - +6.8
     - +6.3
     - +2.1

The whole-block route took 1.1 ps of hold at FF from A0's +3.2 ps. The
frozen check found no change to ports, pins, outline, clock tree or
placement, and the goals held 40 cells added against 200 and none moved
against 800. B0 has 60,254 cells at 50.9% utilization, its worst slew is
0.2882 ns at SS, IR drop 1.11% and power 157.5 mW at TT (estimates),
clock-pin slew 44.0 ps and port skew at most 41.6 ps. Coverage is 100% of
lines and 99.7% of branches, and the mutants check caught 30 of 30 and 19
of 20 in control. The power grid comparison with A0, the chain check (A0's
chains with the seven flops added) and scan shift through all 16 chains
passed. The bench figures of the workload equal run r13's.

Release bars
------------

``signoff run --release`` ran on the build for each level, with its own
``--out``: A0 from 05:43 to 06:21 (``-j 4``, beside B0's views and first
sign-off), and B0 from 07:07 to 07:35 (``-j 6``). The record check compared each
level's figures with those that ``--record`` had written to
``runs/signoff.csv``::

    SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bpu_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

What stays open
---------------

Nothing of the sign-off is open, and ``signoff/pending`` is empty. The A0
layout of this run comes from stages built in run r15's folder, and no
clean checkout was built end to end at 5172f5c or 9d70e76. A0's worst slew
is 0.3067 ns at SS (``input_hold_15115611/A``), inside the limit of 0.32 ns
but over the route repair's 10% bound, because the route repair judges slew
before its whole-block route and not after it.
