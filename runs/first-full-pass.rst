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

Sign-off
--------

``make signoff THREADS=4 SIGNOFF_FLAGS="--record -j 10"`` continued from the
saved stages at commit 9b6baf5: fill, GDS (vias VIA12 to VIA67 all placed),
then the views and the project's own checks beside the sign-off tool. Its
B0 half stopped at once on a clash of two makes over one stamp file, which
commit d5dbc54 fixes; B0 was then started by hand (below). The run
took 50 minutes. The sign-off tool's verdict was SIGNOFF FAIL: beside the five
checks below that miss, its failures were pending rows for checks that now
pass, which the pending list has since dropped.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - lock, design, size, bench, coverage
     - pass
     - 46,653 cells counted against the 100,000 ceiling
   * - structure, crossings, equiv, rtl, gatesim
     - pass
     - equiv and rtl compare with ``scan_en`` and ``scan_mode`` at 0
   * - placement, grid, macros, parasitics, corners, power, lvs, antenna
     - pass
     - lvs traces metal to pins (the kit has no LVS deck); the kit has no
       antenna rules; power and IR rest on the macros' planning figures
   * - mutants, drc, sdc, constrained, exceptions
     - pass
     - drc ran the deck on 87 of the die's 435 windows and did not judge
       41,875 markers in 16 rules that stock blocks break too
   * - clocks
     - fail
     - clock-pin slew at TT 115.8 ps against 60 on 53 of 9,845 pins, behind
       one return-stack entry gate; skew at the port registers passes
   * - electrical
     - fail
     - 9,924 scan-enable pins over the 0.32 ns slew limit, worst 281 ns: the
       flow held ``scan_en`` at 0 and the resizer never buffered the net
   * - slack
     - fail
     - func setup -55.9 ps at SS (15 endpoints, TNS -329 ps); hold -1.4,
       -6.7 and -11.4 ps at SS, TT and FF on one refill input; shift output
       setup -3.29 ns from ``fabric_rst_n`` to ``ahb_hresp`` through the
       reset bypass
   * - routing
     - fail
     - 5 violations on M2 (3 Lef58EolKeepOut, 1 Lef58SpacingEndOfLine, 1
       metal spacing), all at the pins of one indirect table macro
   * - record
     - written
     - ``runs/signoff.csv`` holds the run's 17 figures, written by the tool
       with ``--record``
   * - ir
     - fail
     - 6.88% on VDD and 6.67% on VSS, worst at a checkpoint register file,
       with ideal supplies on the 27 M7 pins

The own checks passed: the scan shift through all 16 chains on the final
database, the chain reference, the four-state simulation, and the cell
targets (SLVT 8.5% of 58,422 cells, utilization 50.0%).

The placement stage now buffers ``scan_en`` with its case analysis lifted
(commit d810bb2). On run a0's placed database that inserts 418 buffers
(+0.7% area) and leaves no slew or capacitance violation; the later stages
have not been run with it.

B0
--

``make b0-signoff`` in the same build, started at 10:49, ran the ECO script on
run a0's final database: 35 new cells (the four counter flops, each on the
nearest ``core_clk`` leaf, and 31 gates), pin A of the NOR3 select cell (pins
swapped by timing repair) moved from ``provider_confidence[0]`` to the
counter's inverted output, the four flops inserted in one scan chain, and no
A0 cell moved. Its routing round was running when this record was written.
