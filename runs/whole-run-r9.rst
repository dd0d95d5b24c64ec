Run r9: the refill port buffers routed, and a slew miss on a resizer net
========================================================================

Run r8 missed only the slew limit, on one pin behind ``rf_in_data[198]``'s
BUFx2 port buffer. Run r9 is the first routed run with the refill inputs'
289 port buffers as BUFx4 (26ccf11). It was built from a clean clone of
5ce7135 with ``make signoff THREADS=12 SIGNOFF_FLAGS="-j 4 --record"``. The
A0 flow ran to GDS under that command. The command was then stopped and
started again on the same clone at 3aca720, which changes only the order of
the steps after the GDS in ``make signoff`` so that A0's sign-off runs before
the B0 ECO. No stage input changed, and the second start found every stage up
to date.

The flow
--------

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
     - +37.2
     - +20.2
     - +8.0
     - 58,458
     - 50.3%
   * - detailed route (extracted)
     - +31.6
     - +17.2
     - +4.7
     - 58,458
     - 50.3%

Global route had no overflow, and the macro channels were 44.0 to 52.1% used.
The router stopped by itself with no marker left after eight passes, in
3 h 28 min on 12 threads with a peak of 30.6 GB:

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
     - 22,369
     - 3,440
     - 2,551
     - 75
     - 6
     - 5
     - 5
     - 0
   * - minutes
     - 43
     - 57
     - 45
     - 29
     - 8
     - 9
     - 4
     - 14

Setup lost 5.6 ps from global route to the extracted route, where run r8 lost
8.0 ps, so the 40 ps margin held.

Sign-off of A0
--------------

``make signoff`` built A0's views, ran the project's own checks and ran the
sign-off tool with ``-j 4 --record`` (64 minutes), which wrote
``runs/signoff.csv``::

    OPEN  electrical   7 of 13 items passed, 1100 s
            fail slew/func/SS: 17 pins over; worst _50649_/B 0.3549 ns (at most 0.32), _50462_/A 0.3546 ns (at most 0.32)
    SIGNOFF OPEN bpu (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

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
     - +31.6
     - +183.6
     - +229.5
     - +13.7
     - +6.5
     - +1.4
   * - shift
     - +852.5
     - +936.8
     - +982.5
     - +13.7
     - +6.5
     - +1.4

Routing, DRC (87 of 435 windows) and LVS passed. IR drop was 1.03% on VDD and
1.11% on VSS, power 157.1 mW at TT on the workload (both estimates, with
typical-only SRAM views), clock-pin slew 43.7 ps at TT, and the port skew at
most 39.7 ps against 55.6 ps. Coverage was 100% of lines and 99.7% of
branches, and the mutants check caught 30 of 30 and 19 of 20 in control. The
own checks passed: the chain reference, scan shift through all 16 chains
(10,094 flops), the four-state simulation, and the cell targets (SLVT 7.6%,
utilization 50.3%). Hold at FF is 1.9 ps closer to its limit than in run r8.


The slew miss
-------------

Every pin over the limit is a load of one net, ``net9613``. Placement's
repair split the fan-out of ``u_core.u_predict.block_p2[66]`` into a chain of
three BUFx5 buffers (``place9614``, ``place9613``, ``place9612``), and the
middle one drives 31 return-stack and P3 gates spread over 54 x 25 um. The
net is routed over 156 um, mostly on M3 (77 um) and M4 (58 um). From the
signoff report at SS::

    _50649_/B      0.320000    0.354930   -0.034930 (VIOLATED)
    _50462_/A      0.320000    0.354646   -0.034646 (VIOLATED)
    ...
    _49867_/B      0.320000    0.324763   -0.004763 (VIOLATED)

The slew at the driver's output is 134 ps, and the wire adds the rest. At FF,
five pins of a second net are over as well, by at most 1.5 ps: ``net8329``,
driven by the BUFx10 ``place8329`` from placement's repair, with 56 loads.
Global route's estimate of the same net, read from the global-route database
with the flow's wire settings, was 26.5 fF of wire and 0.267 ns at
``_50649_/B``. The extraction gives 29.3 fF and 0.355 ns, 33% more. The
repair at global route aims at the limit less 10% (0.288 ns), so it left the
net alone. Run r8's miss showed the same gap, 0.179 ns estimated and
0.320 ns extracted.

The refill port buffers did their part: no refill input is among the pins
over the limit, and ``rf_in_data[198]``'s net is under it.

What follows
------------

The slew margin of the global-route repair comes from an estimate that is
low on resistive nets by a third or more. The next change measures the ratio
of extracted to estimated slew over every net of this run's global-route and
final databases and sets the margin from it, as run r8 did for setup, or
else repairs the few nets over the limit on the routed database by a
scripted ECO stage with the router's incremental route.

B0
--

The B0 ECO runs after A0's sign-off, alone, since its detailed route takes
about 30 GB. On run r9's A0 database it added 42 cells (7 flops) and resized
or moved none, and took the wires of 874 nets away, 60 of them rewired. Its
estimates before the detailed route::

    b0_eco: estimate: setup 31.6 ps worst, 502.0 ps through the new cells; hold 4.7 ps worst, 18.2 ps through the new cells
    b0_eco: estimate: slew 354.9 ps worst (limit 320), 198.3 ps on the new cells (u_core.u_commit.alternate_right_c3_reg/SI), 22 slew and 0 capacitance violations

The 22 slew violations are A0's own pins on the two repair nets above. The
ECO's detailed route had not finished when this record was written, so this
run has no B0 database or sign-off.

Not checked
-----------

The global-route estimate was read for ``net9613`` alone. The ratio of
extracted to estimated slew over all nets was not measured.
