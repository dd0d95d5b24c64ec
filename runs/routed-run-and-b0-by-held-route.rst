Routed run, and B0 by a held route
==================================

Run r3 continued the clone of run r2. The clone was moved to commit c3a587f,
which changes no input of the stages from synthesis to the clock tree, so the
stamps kept r2's databases of those stages (built from a clean checkout of
55d61c4) and make reran global route and what follows. Global route and detailed route ran
with ``make route THREADS=8``. The clone was then moved to commit 615a2c3 (no
change to those stages), and ``make signoff THREADS=8`` ran fill, GDS, the
views, the project's own checks, the sign-off tool, and the B0 ECO with its own
checks and sign-off. Setup is at SS and hold at SS and FF, with the
specification's uncertainties, 5% OCV and 10% on the SRAMs, whose views are
typical only, so every slack through a macro is an estimate.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS setup SS (ps)
     - TNS setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - overflow
     - cells
     - utilization
   * - placement, ideal clocks (r2)
     - +2.4
     - 0
     -
     -
     -
     - 54,266
     - 48.8%
   * - clock tree (r2)
     - +1.3
     - 0
     - +0.6
     - -21.7
     -
     -
     -
   * - global route
     - -5.8
     - -40.3
     - +20.3
     - +1.4
     - 0
     - 59,502
     - 50.5%
   * - detailed route, five passes
     - -22.9
     - -94.4
     - +14.8
     - +3.5
     - 0
     - 59,502
     - 50.5%

Global route
------------

The stage now repairs slew and capacitance with the case analysis on
``scan_en`` and ``scan_mode`` lifted and a 10% margin on both limits, because
run r1's sign-off found 37 clock-gate scan-enable pins over the slew limit. The
repair found 3 slew violations and inserted 5 buffers on 3 nets. Setup and hold
moved by less than 0.3 ps against run r2. ``scripts/channel_overflow.py``
passed again, with the channels between the macro columns 44 to 52% used and
the strips beside the rows and the register file stack up to 70%.

Detailed route
--------------

The router took 3 h 49 min on 8 threads, with a peak of 27.9 GB. Its passes
left 23,568, 3,435, 2,623, 114 and 12 violations, against 22,390, 3,449,
2,615, 90 and 15 in run r1. The last 12 are 9 metal spacing (6 of them on M2),
one end-of-line keep-out, one cut spacing and one short, on M4 between two
return-stack clock nets::

    violation type: Short
        srcs: net:u_core.u_ras.g_entry\[5\].gated_clk net:clknet_0_u_core.u_ras.g_entry\[0\].gated_clk
        bbox = (190.8610, 59.9520) - (190.9450, 59.9760) on Layer M4

Setup lost 17 ps against global route (r1 lost 7 ps), and hold held at both
corners. The worst path now starts at the checkpoint register file and ends
in the return stack's top entry, through a five-buffer chain on a high-fanout
restore select::

    239.8  551.1 ^ u_core.u_queue.g_checkpoint[2].u_regfile.u_macro/rdata_out[10] (fakeregfile_32x46)
     74.9  855.1 ^ place8625/Y (BUFx12f_ASAP7_75t_SL)
    119.8  975.0 ^ _67224_/Y (AO21x1_ASAP7_75t_R)
     49.6 1441.2 v _67244_/Y (OA211x2_ASAP7_75t_R)
    1441.2   data arrival time
    1418.3   data required time
     -22.9   slack (VIOLATED)

A0 sign-off
-----------

The sign-off tool read the final database, GDS and netlist for 42 min and
ended SIGNOFF FAIL, with 21 checks passed. Against run r1:

.. list-table::
   :header-rows: 1

   * - check
     - run r1 (a32abcc)
     - run r3
   * - slack
     - setup -61.8 ps at SS, hold -14.3 ps at FF on a refill input, shift
       output setup -3.26 ns
     - setup -22.9 ps at SS on 19 of 21,308 endpoints (122 ps in all), hold
       met at every corner in both modes (worst +3.5 ps), shift met
   * - clocks
     - clock-pin slew 97.6 ps at TT behind the return-stack gates
     - passes, so its pending row goes
   * - ir
     - 6.88% on VDD, 6.67% on VSS
     - 1.43% on VDD, 1.11% on VSS, so its pending row goes
   * - electrical
     - 37 clock-gate scan-enable pins at up to 0.394 ns
     - 13 pins at SS (worst 0.357 ns, an input hold delay cell), 23 at TT and
       36 at FF (worst 0.356 ns on AO and OA inputs of one wide net); no
       scan-enable pin
   * - routing
     - 8 markers, 4 of them shorts
     - 6 items, one short on M4 between two return-stack clock nets
   * - lvs
     - 3 shorts
     - the same one short
   * - drc
     - passed
     - one V4 spacing marker beside that short (87 of 435 windows)
   * - power
     - 156.8 mW
     - 156.9 mW

The ir and clocks checks failed only because their pending rows still stood
with nothing under them. The record check failed because the recorded figures
were run r1's. Both are settled in the sign-off configuration and the record
since. The project's own checks passed: scan shift through all 16 chains of
the final netlist (9,872 flops), the chain reference, the four-state
simulation, and the cell targets (6.3% SLVT of 59,502 cells, 50.5%
utilization). The views were all built.

B0 ECO with the held route
--------------------------

The B0 ECO ran on the final A0 database. It took out 610,545 fill cells, added
38 cells (the four counter flops on clock leaves 74, 78 and 79 and in the scan
chain in front of ``u_core.u_queue.stored[15][51]``), moved the select pin and
sized one new gate up. The held route then gave 60,261 untouched nets their
special-wire copies in 41 s and routed 783 nets: those that the ECO changed and
those of the cells beside its new cells. Pin access and five passes took
23 min on 8 threads with a peak of 15.2 GB, against half of the first pass in
26 min in run r1's B0 round. The passes left 1,729, 199, 174, 10 and 8
violations.

The router then stopped while it wrote its results back::

    [INFO DRT-0198] Complete detail routing.
    [ERROR DRT-0300] Preferred access point is not found
    b0_eco: FAIL held_route: detailed_route: DRT-0300

The router writes the access points of every instance pin back to the
database as it ends. The likely cause is that it computed none for the pins on
the held nets, which are special during the route. This is read from the
message alone and is not confirmed. The B0 database was not written, and B0's
own checks and sign-off did not run.

A trial after the run computed the access points with ``pin_access`` before
the nets were held (7 min 42 s) and routed with ``detailed_route
-no_pin_access``. It held 60,274 nets, routed 770, and stopped in its first
pass::

    [ERROR DRT-1231] Pin u_core.u_ras.g_entry\[19\].stored\[44\]_reg/SE does not have access point

So the access points that ``pin_access`` writes do not serve the later route
as they stand. The trial is not part of the committed flow.

Not run, and next
-----------------

``make route_eco``, the repair on the routed database with a held route of
the touched nets and of the nets at the router's markers, is not part of
``make signoff`` and was not run on this route. Its repair step and its report
step ran on run r1's routed database (1,003 nets touched, 13 of them at the
router's markers, 142 cells added). Its held route holds nets in the same way
as B0's and would most likely stop with the same DRT-0300. The held route is
therefore the next fix. Once it ends cleanly, route_eco can repair the 22.9 ps
of setup and reroute the nets at the short, and B0 can be routed and signed
off on the result.
