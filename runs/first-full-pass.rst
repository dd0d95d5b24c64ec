First full pass
===============

Run a0 built the frozen RTL (commit 8d24b75) from a fresh clone of commit
db10833 with ``make route THREADS=8``. Its detailed route was started again
from the saved global route at commit 6bd800b, which ends the router after
its pass numbered 4 (five passes in all), on 12 threads. ``make signoff`` then
continued from the saved stages at commit 9b6baf5. Setup is at SS and hold at SS and FF, with
the specification's uncertainties, 5% OCV and 10% on the SRAMs, whose views
are typical only, so every slack through a macro is an estimate. Placement is
timed with ideal clocks, the later stages with the built tree.

.. list-table::
   :header-rows: 1

   * - stage
     - finished
     - WNS setup SS (ps)
     - TNS setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - overflow
     - cells
     - utilization
   * - synthesis
     - 05:34
     -
     -
     -
     -
     -
     - 52,439
     -
   * - placement
     - 06:16
     - -30.6
     - -110.4
     - not run
     - not run
     - not run
     - 54,021
     - 48.6%
   * - clock tree
     - 06:36
     - -20.1
     - -67.2
     - +15.3
     - -15.3
     - not run
     - 58,005
     - 49.9%
   * - global route
     - 06:51
     - -59.6
     - -257.3
     - +10.9
     - -2.1
     - 0
     - 58,422
     - 50.0%
   * - detailed route
     - 10:39
     - -55.9
     - -328.6
     - -3.0
     - -14.2
     - 0
     - 58,422
     - 50.0%

Against run be1, which had the same flow before the fixes in the record
Timing after the tree, setup after the tree moved from -182.9 to -20.1 ps and
hold at FF from -34.9 to -15.3 ps, and global route ended at -59.6 ps against
-137.7 ps. Mean insertion delay of ``core_clk`` is 350 ps at SS and 209 ps at
FF, and of ``fabric_clk`` 158 and 93 ps. ``scripts/channel_overflow.py``
passed with every macro channel under 54% of its capacity.

The worst path after global route runs from ``pc`` through the L0 lookup of
a call guessed in P0, whose push the return stack's P2 read takes from the
write of the same cycle, into the 46-bit compare of ``agree_p3`` (40 cells,
1,083 ps of data path). The
global-route stage's setup repair is bounded to five passes of threshold
swaps and did not reach it.

Detailed route
--------------

The router took 3 h 33 min on 12 threads at a peak of 30.8 GB, for 617 mm of
wire and 684,454 vias. Its passes left these violations::

    pass         0        1       2      3      4
    left    23,079    3,420   2,437    112     35

The passes took 47, 64, 57, 35 and 11 minutes, with pin access before them.
The 35 left are on M2 to M4::

    Viol/Layer          M2     M3     M4
    EOL                  1      0      0
    Metal Spacing        1      0      0
    Recheck             12     16      2
    eolKeepOut           3      0      0

Timing above is with the router's own extraction at the end of the stage.
Setup at SS is -55.9 ps (TNS -328.6 ps) and hold -3.0 ps at SS and -14.2 ps
at FF; no repair ran after the route. The post-route repair stage
(``route_eco``) exists but has not run on this database.
