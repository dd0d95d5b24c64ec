Held route against the checker
==============================

The held route left 172 routing items on run r5's A0 block (record Repair on
the routed database, and B0 routed, section A0 sign-off), every one between a
routed net and a held wire, while the router itself ended with 35 markers. The
cause was found on small blocks built with the ORFS flow and the ASAP7 kit, and
a held route that leaves the held nets regular was tried there. That version
is not in the flow, because nothing was run on the block and it is estimated
to take 1 to 1.7 hours there.

Test blocks
-----------

Three blocks were placed and routed with the ORFS flow on 2 threads: the kit's
``gcd`` at a placement density of 0.70, and two multiply-accumulate blocks of
one and four lanes. Each test destroyed the wires of a set of nets in the
routed database, routed them with the held route and ran the router's checker
(``check_drc``) on the result, afresh and with every net regular, as sign-off
does. Its items were compared one by one with those of the same check on the
routed database before the test.

.. list-table::
   :header-rows: 1

   * - block
     - cells
     - nets
     - die (um)
     - full route, 2 threads
     - router's markers
     - checker's items
   * - gcd
     - 430
     - 443
     - 8.6
     - 1 min 46 s
     - 0
     - 5
   * - mac
     - 2,337
     - 2,630
     - 21.6
     - 5 min 45 s
     - 0
     - 5
   * - mac4
     - 14,088
     - 16,843
     - 51.1
     - 30 min 53 s
     - 0
     - 104

Note that the checker finds items on a database that the router left clean. On
mac4 these are 12 corner-spacing items, 6 end-of-line items between two nets,
80 end-of-line and spacing items at the ends of single nets, and 6
minimum-width items. They are the reference for every test below.

Two kinds of net set were routed. A window set holds every net of the cells in
a square of the core (94 cells and 157 nets on gcd, 340 and 475 on mac, 401 and
600 on mac4). An ECO set is made as route_eco makes it on mac4: 40 cells in the
window were sized one drive step up and legalized (35 cells moved), the block
was routed globally again, and the 129 nets of the changed cells got new guides
from the incremental global route.

Cause
-----

While it routes, the router checks its new wires against the held copies by
other rules than sign-off checks them against the regular wires. The result of
gcd's window test, checked with every net regular, has 18 items, 13 of them
new, among them 6 corner-spacing items between a routed net and a held net. The
same database checked with the held nets made special again, as during the
route, has none of the 6::

    violation type: Corner Spacing
        srcs: net:net36 net:net115
        bbox = (1.7870, 2.2860) - (1.7900, 2.3040) on Layer M2

With the held nets regular but their wires marked ``FIXED``, all 18 items are
found. The checker therefore skips corner spacing between a regular net and a
special one, and it is the special net, not the fixed wire, that hides them.
Making a single net special also changed the end-of-line items around it, so
the copies gave markers of their own that the router had to route around. A
held wire is fixed metal, so the router could not move it to clear a short
either.

The router keeps the wires of a net that has them. In every test with the held
nets left regular, the held nets' wires came out unchanged (all 284 on gcd, all
2,153 on mac, and 16,239 of 16,241 on mac4, where the two clock nets were
routed again at markers). Its first two passes still route the nets of each
worker again before keeping the old wires, so they take as long as in a full
route: the first pass on mac4 took 7 min 33 s with the held nets regular, 3 min
31 s with copies, and 7 min 29 s in the full route.

DRT-0218 in the second round
----------------------------

DRT-0218 was reproduced only with the second round in the process of the first.
The router keeps its own copy of the design after a run and updates it for the
next one, and a net that was special in the first run apparently has no pins in
that copy. On gcd, a second held route in the same process of the 14 nets at
the first round's items stopped with DRT-0218 on 4 nets, all of them held in
the first round::

    [ERROR DRT-0218] Guide is not connected to design for net _228_
    [ERROR DRT-0218] Guide is not connected to design for net _245_

With only the two nets at the router's own markers, one of them held in the
first round, it stopped with DRT-0053 instead. The same second round in a new
process on the written database ended with 5 markers, and a plain route of the
14 nets in a new process ended with one, both with the guides in the reversed
order that the release gives them. The order of the guides does not matter. The
script of run r5's second round is not in the repository, so that it ran in one
process is likely but not confirmed.

Held nets left regular
----------------------

In the version tried, the held nets keep their wires and guides and stay
regular, so that the router checks its new wires against them by the same
rules as sign-off and can move a held net where a marker lies on it. The
script routes the named nets in one ``detailed_route``, fails if a net of two
or more pins has no wires after it, and reports how many held nets the router
moved. The access points of the earlier route are still removed first. Given a
net with neither wires nor guides, the script stopped as it should::

    RuntimeError: held_route: 1 nets have no wires after the route, such as _126_

.. list-table::
   :header-rows: 1

   * - test
     - copies: new items
     - copies: time, peak
     - regular: new items
     - regular: time, peak
   * - gcd window, 2 threads
     - 13 (6 corner spacing, 7 end-of-line)
     - 1 min 50 s, 0.8 GB
     - 1 corner-spacing item, 1 gone
     - 1 min 43 s, 0.8 GB
   * - mac window, 2 threads
     - 5 corner spacing
     - 4 min 27 s, 1.1 GB
     - none
     - 5 min 10 s, 1.1 GB
   * - mac4 window, 2 threads
     - 52 (51 corner spacing, 1 spacing)
     - 15 min 6 s, 3.1 GB
     - 7 single-net items, 6 gone
     - 23 min 11 s, 3.3 GB
   * - mac4 ECO, 1 thread
     - 11 (7 corner spacing, 4 single-net items)
     - 14 min 59 s, 1.7 GB
     - 4 single-net items
     - 38 min 25 s, 3.1 GB

New items are those of the checker that the reference check of the same block
does not have, and every new item of the copies lies between a routed net and a
held net or on a routed net. The corner-spacing item left with regular nets on
gcd lies between a routed net and a held net at vias of both, and the full
route of gcd left one of the same kind that the router had not reported either.
The single-net items are end-of-line and spacing items at the end of one net,
of the kind that the full route of mac4 left 86 of. No other test left a new
item between a routed net and a held net.

The mac4 ECO test shows the cost. Pin access took 13 min 39 s against 8 min 2
s, and the first two passes 11 min 30 s and 11 min 46 s against 3 min 4 s and 3
min 32 s. The router moved 2 held nets. Times are wall-clock on a machine
shared with another run, so the same work varied by up to about 30% between
runs. The two ECO routes ran side by side for their first 15 minutes.

Not met, and not checked
------------------------

This version was not run on the block and is not in the flow, which keeps
the special-wire copies. It most likely misses the target
of about an hour on 6 threads and 20 GB. Scaled by the mac4 tests, run r5's 40
minutes and 16 GB would become 1 to 1.7 hours and up to about 30 GB, since the
first pass costs as much as a full route's. The copies are fast because the
router does not route special nets again in those passes, and no way was found
to keep that speed and have the router check the held wires by sign-off's
rules. The ways tried and left out:

.. list-table::
   :header-rows: 1

   * - variant
     - result on mac4
   * - held nets regular with ``FIXED`` wires
     - window test, first pass 5 min 42 s against 3 min 31 s with copies and
       7 min 33 s regular, second pass 6 min 53 s
   * - nets within 1 global-routing cell of a routed net's guides regular,
       the others held as copies
     - ECO test, 2,222 nets regular, about 500 markers between regular nets
       and copies in the first three passes, 25 min 35 s on 2 threads
   * - the same with the near nets ``FIXED``
     - ECO test, 539 markers after the first pass, stopped after 24 minutes
       on 1 thread
   * - single-step router, one pass over every worker, then passes at the
       markers only
     - window test, 19 min 24 s, 178 held nets moved

Runs of the router on 2 threads are not repeatable, so one test of each kind
is not a statistic. One check of the held ECO result ended without a report
and passed when run again. The test blocks and scripts are not part of the
repository.
