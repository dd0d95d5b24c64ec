Run r18: A0 and B0 of the four-phase handshake from a clean checkout of the current flow
=========================================================================================

Run r17's A0 failed sign-off on one register clock pin, and the route
repair stage now moves such a pin to a nearer leaf (352e24f, 762a581). The
comment lines that 7fbb25c changed in ``constraints/common.tcl`` are an
input of every stage from global placement on, so no database of run r17
can be reused at the current commit, and this run builds every stage again.

How it was run
--------------

``make signoff THREADS=14 SIGNOFF_FLAGS="-j 4 --record"`` started at 00:43
on a clean clone of c058d4d with an empty build folder. Later commits change
only the README and run records.

Synthesis, floorplan, power grid, global placement, scan insertion,
placement and the clock tree gave databases identical to run r17's, byte
for byte (SHA-256 of ``1_synth.v`` and of every database up to
``6_1_cts.odb``), as expected of a run at the same thread count whose
inputs differ only in comments. The global route's database differs from
run r17's in content, while its report gives the same figures: setup +22.7
ps at SS, hold +6.4 ps at FF, 59,620 cells, 50.8%, no overflow.

Stopped
-------

The detailed route had started at 01:59 and ended its seventh pass with 7
markers (22,300, 3,365, 2,508, 88, 8, 7 and 7 by pass, as in run r17) when
the machine stopped every run, before ``6_3_route.odb`` was written. The run
was not started again. Its detailed route would have to run from the start,
about two hours, and run r19 reached a routed A0 of the same RTL and flow
sooner by carrying run r17's routed database on from its route repair. The
route repair with the clock-pin move, the later stages, both sign-offs and
the B0 ECO did not run in this build.
