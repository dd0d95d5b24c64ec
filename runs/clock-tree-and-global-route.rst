Clock tree and global route
===========================

Run be1 took the placement of run t2's flow (commit 5b62fd9, RTL unchanged
since) through the clock tree and global route with the stages of commit
7cb2472. Setup is at the slow corner and hold at the slow and fast corners,
each with its own libraries, after the constraints were read again with the
tree built so that port budgets count from the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - WNS setup SS (ps)
     - TNS setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - overflow
     - cells
     - utilization
   * - placement (t2)
     -
     - +0.4
     - 0
     - not run
     - not run
     - not run
     - 51,697
     - 48.7%
   * - clock tree
     - 12
     - -182.9
     - -52,327
     - -13.0
     - -34.9
     - not run
     - 57,451
     - 50.1%
   * - global route
     - 16.5
     - -137.7
     - -85,652
     - +10.0
     - -7.8
     - 0
     - 58,949
     - 50.4%

Clock tree
----------

The tree builder would have put the 21 macros on a tree of their own. A first
try hung them on a shared register leaf, and the register files were then
clocked at 418 to 430 ps against about 366 ps at the registers, which costs
hold at their inputs. The stage now takes the 26 macro clock pins off their
nets before the tree and gives each macro a BUFx12 from the net above the
nearest ungated leaf afterwards, which clocks a checkpoint register file at
368 ps. Mean insertion delay of ``core_clk`` is 323 ps at SS and 190 ps at FF,
and of ``fabric_clk`` 140 and 81 ps. Hold repair added 4,534 buffers at the
tree and 674 at global route.

The worst setup paths after the tree end on the enables of the clock gates of
the return-stack entries and path-history groups. The gates are clocked at
about 207 ps while the registers behind them see 366 ps, so an enable path
loses about 160 ps against a register path. This is the next thing to fix. The
enables are late because each one carries the P3 override decision. A gate
enable formed from registered signals alone (any write to the return stack
or the history possible in this cycle), with the exact per-entry choice left
as a data select behind the gate, takes the override off the gate's path.

Global route
------------

Global route used 22.3% of the routing resources with no overflow.
``scripts/channel_overflow.py`` measured the eight macro channels at 43 to 53%
and the bands beside the macro rows and the queue macros at 48 to 70% of their
capacity, and passed. It failed as it should on a copy whose M4 capacity was
cut to a tenth in one channel ("M4 over by 6471").

Setup repair after the tree did not finish in 19 minutes when unbounded, so
it is bounded (``-repair_tns 0``, five iterations) at global route, where it
took WNS from -255 to -138 ps.

Scan chains
-----------

After the tree, hold repair and global route, ``scripts/scan_shift.py``
shifted a pattern through all 16 chains of the netlist (15 of 637 or 638
flops on ``core_clk``, one of 148 on ``fabric_clk``) against the chains traced
after stitching, and every flop held its expected bit::

    chain 15 fabric_clk  148 flops: scan_out known from clock 148, 555/555 bits right, 148/148 flops right  pass
    SCAN SHIFT PASS

Detailed route
--------------

The first attempt was stopped at 30% of its first pass, with 4,543 violations
open and 18.3 GB of memory in use while another run shared the machine. A
second attempt on eight threads (``make route final gds THREADS=8``) finished
its first pass in 45 minutes at a peak of 25.6 GB, with 602 mm of wire and
684,640 vias, and left 21,255 violations, most of them on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0   1062      0    177      0    116      0     12
    Metal Spacing       67    425      0   1166      0    506      0    127
    Recheck              7   3328      0   2287      0    750      0    146
    Short                0   1366     63    501     14    473     23     95
    eolKeepOut           0   6522      0    643      0    619      0     62

The session ended during its later passes, so their count is not known here.
A third attempt from the same global route, on eight threads beside other
runs, repeated the first pass exactly (21,255 violations, 56 minutes) and
reached 3,320 after the second pass, which took 77 minutes at a peak of
29.3 GB. Its third pass stood at 2,893 when it was stopped at 50%, because a
second detailed route had started beside it and free memory fell to 4 GB.
The router converges on this block, but slowly, so the flow now bounds it to
four passes.

Not run
-------

Fill ran on the global-routed database only. Extraction, the routed picture,
the GDS with its vias and every sign-off check of the layout have not run on
this run's data.
