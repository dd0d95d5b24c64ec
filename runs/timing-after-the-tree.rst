Timing after the tree
=====================

Run be1 (commit 7cb2472) ended global route with setup at -137.7 ps and TNS
at -85,652 ps. Its global-route database was read again with the functional
constraints, and the violating endpoints were grouped by register bank and
start point. Each group was traced to one cause, and every cause was fixed
before the RTL was frozen. Figures are setup at SS with global-route
parasitics unless a line says otherwise.

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst (ps)
     - path
     - cause
     - fix (commit)
   * - 32
     - -137.7
     - ``pc`` to the return-stack entry gate enables
     - the enable carries the override and redirect select, and the gates
       are clocked about 160 ps before the registers
     - entry writes registered and done a cycle late (8d24b75)
   * - about 500
     - -94.6
     - ``pc`` and the hints to the path-history group gates and data
     - as above
     - buffer writes registered (2ce4771)
   * - about 300
     - -131.0
     - ``scan_en`` to the AHB subordinate's flops and the L0 gates
     - ``scan_en`` was timed in functional mode at 40% of the period, and
       into fabric flops under the crossing bound counted from the core
       clock's arrival
     - ``scan_en`` held at 0 in mode ``func`` (dedfd31)
   * - 329
     - -93.3
     - indirect table read data to ``target_p3`` and ``other_p3``
     - the SRAMs were clocked at 404 ps, the capturing registers at 311 ps
     - macro clock buffers fed two stages higher (55c5d2c)
   * - 53
     - -128.8
     - checkpoint read data to ``agree_p3`` and the return-stack top
     - the redirect borrowed the P2 read port of the return stack
     - the redirect uses the guess pop's port (8d24b75)
   * - 37
     - -52.5
     - ``pc`` to ``pc``
     - 61 ps of skew between two leaves of the next-block registers
     - none yet; left to repair
   * - about 200
     - -46.7
     - ``fq_ready`` to the output buffer
     - fan-out of the late input to 212 registers
     - none yet; left to repair
   * - about 20
     - -40.9
     - event counters
     - 32-bit increment in one cycle
     - none yet; left to repair

The chain inputs of the scan flops keep their hold checks with ``scan_en`` at
0, because the SI hold arc of SDFHx1 has no condition on SE. On be1 the
report still shows the SI hold paths of the return-stack entries (+20.9 ps at
FF) and no path through ``scan_en``. TNS at global route fell from -85,652 to
-72,428 ps with that change alone.

Macro clocks
------------

A trial tree on be1's placed database, with the macro buffers fed two stages
above the nearest register leaf, moved the worst indirect table read path
from -62.9 to +54.8 ps before repair. Feeding them beside the leaf had
clocked the macros about 90 ps after the registers. The index registers now
have less time to reach the macro pins, and their path still has most of a
cycle.

Hold repair
-----------

The tree stage and the global-route stage spent 78% and 63% of their time in
hold repair, which used BUFx2 cells only, because the DONT_USE pattern
``*xp*`` also bars the kit's HB delay cells. With the delay cells allowed for
hold repair alone, the tree stage on be1's placed database closed hold at
both corners (+11.6 ps at SS, +0.4 ps at FF, against -13.0 and -34.9 ps) with
3,578 HB4xp67 cells in place of 4,534 BUFx2, and setup TNS after the tree
improved from -52,327 to -39,771 ps. The tree stage now also repairs setup,
bounded to 300 moves, before hold.

Not checked
-----------

The effect of these fixes together is measured only by the next full run.
The trial tree stopped before any repair, so its other figures are not
comparable one to one with be1's.
