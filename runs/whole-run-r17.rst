Run r17: A0 of the four-phase AHB handshake, laid out from the RTL
==================================================================

Commit 8c4cb42 made the request and acknowledge between the AHB subordinate
and the core domain return to zero, so that neither reset can produce an
event that the other side reads as a request or an answer. Commit 083160f
added the core domain's link, which the subordinate waits for after its own
reset, and refuses at once an access in ISSUE that has seen the core out of
reset. Both change three RTL files, so A0 is laid out again from the RTL
and not by an ECO. The machine held no routed A0 database either, since the
build folder of run r16 was not kept.

How it was run
--------------

``make signoff THREADS=14 SIGNOFF_FLAGS="-j 4 --record"`` started at 15:09 on
a clean clone of 8c4cb42 with an empty build folder. It was stopped at 15:36
during global placement, when a simulation of that RTL showed the two faults
that 083160f mends, and started again at 15:41 on a clean clone of 083160f
with an empty build folder. Commits after 083160f change tests, the bench,
documents and comments only (the comment lines of ``constraints/common.tcl``
in 7fbb25c), so the stages of this run are those of 083160f. For most of the
detailed route the machine also ran CI and simulations, so its times are
longer than those of runs r13 and r15 and say nothing of the router.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ends
     - setup SS (ps)
     - hold FF (ps)
     - cells
     - notes
   * - synthesis
     - 15:42
     - 
     - 
     - 53,293
     - 6,942.9 um2 of cells
   * - placement
     - 16:06
     - +33.7
     - not timed
     - 54,731
     - 49.2%, SLVT 3.7% (run r15: +25.1)
   * - clock tree
     - 16:22
     - +20.9
     - -10.9
     - 58,894
     - 
   * - global route
     - 16:37
     - +22.7
     - +6.4
     - 59,620
     - 50.8%, overflow 0, 379 hold buffers
   * - detailed route
     - 19:10
     - +9.1
     - -1.4
     - 59,620
     - 0 markers after eight passes, 2 h 24 min, 31.8 GB peak

The router's marker counts by pass were 22,300, 3,365, 2,508, 88, 8, 7, 7
and 0. Setup at SS lost 13.6 ps from global route to the extracted route,
against a gain of 10.6 ps in run r15; the worst paths were not read yet.

Route repair
------------

On the extracted wires the stage found no slew or capacitance violation at
the limits, and one net over its own 10% bound::

    route_repair: extracted: 0 slew violations, 0 capacitance violations, setup 9.1 ps, hold -1.4 ps
    [INFO RSZ-0034] Found 1 slew violations.
    route_repair: changed wire15612 BUFx16f_ASAP7_75t_R
    route_repair: 61113 signal nets lose their wires and keep their guides

It therefore routes the whole block again from its guides, which took 61
minutes in run r15. That route started at 19:21.

Not run yet
-----------

At the time of this record the route repair's whole-block route was still
running. The hold stage, the final stage, GDS, A0's views, own checks and
sign-off, the B0 ECO on this A0 and B0's sign-off had not run, so neither
level of the current RTL is signed off.
