Fixes judged at global route
============================

Run r2 built commit 55d61c4 from a fresh clone with ``make
build/bpu/6_2_grt.odb THREADS=4``, beside run r1, which built commit a32abcc
through the whole flow. It carries the fixes for the misses of run a0's
sign-off (record First full pass) that global route can show. Detailed route
and sign-off were not run on it, because two detailed routes do not fit the
machine's memory side by side. Timing is at SS for setup and at SS and FF for
hold, with both corners loaded, as in the stage reports.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
     - r1 (a32abcc)
     - r2 (55d61c4)
   * - synthesis
     - cells
     - 52,439
     - 52,545
   * - placement
     - WNS / TNS setup (ideal clocks)
     - -31.2 / -112.9 ps
     - +2.4 / 0 ps
   * - clock tree
     - WNS setup
     - +0.1 ps
     - +1.3 ps
   * - clock tree
     - hold SS / FF
     - +13.2 / -14.6 ps
     - +0.6 / -21.7 ps
   * - clock tree
     - hold buffers
     - 2,770
     - 720
   * - global route
     - WNS / TNS setup
     - -54.7 / -287.0 ps
     - -5.6 / -35.4 ps
   * - global route
     - hold SS / FF
     - +10.6 / -1.9 ps
     - +20.3 / +1.4 ps
   * - global route
     - overflow
     - 0
     - 0
   * - global route
     - cells, utilization
     - 58,669, 50.2%
     - 59,497, 50.5%

Return stack
------------

The worst path of run a0 ran from ``pc`` through the L0 lookup of a guessed
call and the return stack's same-cycle write bypass into ``agree_p3``. Commit
7f27dd4 keeps only a flag of that push beside the P2 read and takes the entry
from the pending write in P3, where the return ways now compare their target
with the guess. After placement the path into ``agree_p3`` went from -31.2 to
+8.6 ps on a trial build, and global route in r2 ends at -5.6 ps, from the
new flag through the override into ``pc``::

    Startpoint: u_core.u_ras.read_written_reg
    Endpoint: u_core.u_next_block.pc[11]_reg
             -5.6   slack (VIOLATED)

The next two paths are an ``ex_redirect_valid`` input into the redirect
target register (-3.4 ps) and the ``pc`` loop (-3.3 ps).

Clock slew behind the return-stack gates
----------------------------------------

The tree builder does not cluster the small trees behind clock gates, and a
return-stack entry's 51 registers lie across the whole stack, so one leaf
buffer drove registers up to 47 um apart. The clock-tree stage now splits
every leaf whose far register reads over 35 ps at SS on placement estimates
(commit a41456b). In r2 it split 128 leaves. Clock-pin slew at TT, with the
clock nets estimated from a fresh global route of each database, one corner
loaded:

.. list-table::
   :header-rows: 1

   * - database
     - worst clock-pin slew
     - pins over 60 ps
   * - r1, clock tree
     - 148.1 ps (``u_ras.g_entry[15].stored[50]``)
     - 96
   * - r2, global route
     - 44.9 ps (``u_ras.g_entry[27].stored[46]``)
     - 0

Hold on the inputs
------------------

An input's hold check runs against the register at the mean clock arrival,
and the refill registers are clocked about 54 ps after it at SS, so the refill
inputs that global route left at 8 ps lost it in detailed route (run a0's
sign-off found -11.4 ps at FF). Global route now puts a delay cell before
every register pin that an input reaches within 30 ps of hold, where setup can
spare it. In r2 that took 255 cells, and hold after global route is +20.3 ps at
SS and +1.4 ps at FF.

Power grid
----------

The register files are 6 um wide, so the core's 5.4 um M5 pitch gave each one
or two straps per net, and pdngen cut some of them at the halos beside them.
Commit 2b45a4e gives the files a macro grid at 1.08 um and an M7 pin pair over
their column. OpenROAD's ``analyze_power_grid`` on r1's placed database, with
every M7 pin fed and each macro at its Liberty power plus the plan's figure,
gave 12.10% on ``VDD`` and 11.72% on ``VSS`` at the middle checkpoint file with
the old grid and 1.82% and 1.95% with the new one. This is a diagnosis, not
sign-off's figure, which needs a routed database, and it rests on the
typical-only macro views, so it is an estimate.

Scan shift
----------

In shift mode the crossing bound of 1111 ps on the reset ports met the 4000 ps
shift output delay and gave -3.29 ns from ``fabric_rst_n`` to ``ahb_hresp``.
The tester holds both resets high while it shifts, and the shift constraints
now say so (commit a41456b). On r1's global-route database the worst shift
setup is then +806.0 ps.

B0
--

The ECO script ran on r2's global-route database without its routing round
(``--no-route``) against the B0 netlist of the changed RTL. It added 38 cells
(4 flops), removed none and moved none. Sign-off's equiv, frozen and
structure checks passed on that database, and crossings passed once the
shift-mode reset entry had been taken out of the configuration (commit
3f0bb97), which the held resets had left matching nothing.

Not run
-------

Detailed route, fill, GDS and sign-off of r2. The post-route repair stage
(``route_eco``) has still not run on a routed database.
