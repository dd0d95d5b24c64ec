Ravenna-BPU integration notes
=============================

The block ``bpu`` is one hard macro for each core. Its outline, fixed at RTL
freeze, is a die of 288.144 um x 146.880 um around a core of 283.824 um x
142.560 um, with its long edges north and south. Its signals are routed on M1 to M7, and
its supply pins are M7 straps, so M8 and M9 over the block belong to the
core's grid. What the block does at its ports and registers is given in the
interface manual, and its floorplan and clocking in the specification.

Pin map
-------

Every signal pin is a rectangle at the die edge on a routing track, with at
least one free track between it and the next pin on its layer. Within a group
the pins follow the natural order of their names (bit 2 before bit 10), from
south to north on the west and east edges and from west to east on the north
and south edges. The west and east pins alternate between M4 and M6, and the
north and south pins are on M5. A pin is 0.024 um wide on M4 and M5 and
0.032 um on M6, and reaches 0.096 um into the die on M4 and M5 and 0.128 um
on M6. Positions are pin centres in the final database of run r7, measured
from the die's south-west corner. B0 has the same pins.

.. list-table::
   :header-rows: 1
   :widths: 9 27 8 9 29 18

   * - edge
     - ports
     - pins
     - layers
     - position
     - neighbour
   * - west
     - ``dp_``
     - 78
     - M4, M6
     - y 2.364 um to 35.344 um
     - direction predictor
   * - west
     - ``ex_redirect_``
     - 103
     - M4, M6
     - y 35.772 um to 79.452 um
     - execution unit
   * - west
     - ``core_rst_n``
     - 1
     - M6
     - y 79.888 um
     -
   * - west
     - ``ex_commit_``
     - 151
     - M4, M6
     - y 80.268 um to 144.492 um
     - execution unit
   * - east
     - ``fq_``
     - 103
     - M4, M6
     - y 2.844 um to 144.012 um
     - fetch unit
   * - north
     - ``ahb_``
     - 86
     - M5
     - x 239.196 um to 255.516 um, every 0.192 um
     - fabric
   * - north
     - ``fabric_clk``, ``fabric_rst_n``
     - 2
     - M5
     - x 255.708 um and 255.900 um
     - fabric
   * - north
     - ``rf_in_``
     - 289
     - M5
     - x 256.044 um to 285.948 um
     - L2 refill bus
   * - south
     - ``scan_in``, ``scan_out``
     - 32
     - M5
     - one pair a chain, pair *i* centred at x = 10.092 + 15.864 *i* um,
       ``scan_in[i]`` 0.96 um west of ``scan_out[i]``
     - test controller
   * - south
     - ``scan_en``, ``core_clk``, ``scan_mode``
     - 3
     - M5
     - x 142.092 um, 144.060 um and 146.076 um
     - test controller, clock tree
   * - south
     - ``rf_out_``
     - 289
     - M5
     - x 256.044 um to 285.948 um
     - instruction cache

The edges carry 333 pins on the west, 103 on the east, 377 on the north and
324 on the south. The refill pins stand over and under the east strip, so the
refill bus crosses no macro channel, and the AHB pins stand just west of
them.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 13 27 22 13 9 16

   * - clock
     - pin
     - source
     - ``func``
     - ``shift``
     - domain
   * - ``core_clk``
     - south edge, M5, x 144.060 um
     - core clock tree, tester in scan shift
     - 1.111 ns (900 MHz)
     - 10 ns
     - everything but the AHB subordinate
   * - ``fabric_clk``
     - north edge, M5, x 255.708 um
     - fabric, tester in scan shift
     - 2.5 ns (400 MHz)
     - 10 ns
     - AHB subordinate and its registers

The two clocks need no phase relation, but the links between the two halves
of the AHB handshake (specification, section Clock-domain crossings) bound
their ratio. Either domain can see a reset of the other for a single cycle,
because the wire of the reset's copy can shift the low phase of the reset
synchronizer so that the further synchronizer samples it at one edge. The
core domain's link then stays low for only four ``core_clk`` cycles and the
subordinate's link for only one ``fabric_clk`` cycle, and each low phase must
be sampled on the other side before that side takes its next access. A link's
own wire delays both of its edges alike, so it does not shorten the low phase.
The ``fabric_clk`` period must therefore be shorter than four ``core_clk``
periods, and the ``core_clk`` period shorter than the ``fabric_clk`` period,
each by at least the setup and hold window of a synchronizer flop. Outside
these limits a short reset can leave the next access to the core domain
waiting in its data phase with ``ahb_hreadyout`` low. The rated periods lie
well inside both (2.5 ns against 4.44 ns, and 1.111 ns against 2.5 ns).

The block builds its own clock tree from each clock pin, and the port budgets
below count from the mean clock arrival at its port registers. The figures
below are from the sign-off clock check of run r19 on A0.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 24 18

   * - clock
     - mean arrival, SS
     - TT
     - FF
     - skew at the port registers, SS
     - port registers
   * - ``core_clk``
     - 346.3 ps
     - 256.1 ps
     - 206.8 ps
     - 29.7 ps
     - 1,157
   * - ``fabric_clk``
     - 131.8 ps
     - 96.5 ps
     - 77.3 ps
     - 14.3 ps
     - 80 (78 in ``shift``)

Resets
------

Both resets are active low. Each is asserted asynchronously and released
through a two-stage reset synchronizer in its own domain. It reaches the other
domain through a reset synchronizer there and a further two-stage
synchronizer, so that domain sees it a few of its own cycles later (interface
manual, section Resets alone). Either reset can be asserted and released at
any time, alone or with the other. In scan shift the reset synchronizers are
bypassed, each reset port drives its domain's reset directly and the tester
must hold both high. The refill pass-through has no reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset alone
     - while asserted
     - after release
   * - ``core_rst_n``
     - Every core-domain operation ends, and the queue and the pipeline are
       emptied. ``fq_valid``, ``dp_req_valid``, ``dp_out_valid``,
       ``dp_hint_ready``, ``ex_redirect_ready`` and ``ex_commit_ready`` are
       low, so commits, redirects and hints held by the neighbours are not
       accepted. An AHB access that is waiting for the core domain, or that
       needs it, ends with an ERROR response. ``CTRL`` and ``DEBUG_DATA``
       keep their values, and the refill pipeline is not affected.
     - The table flush writes an invalid entry into every row of the 16 table
       macros and clears the L0 buffer, the path history, the folded
       histories and the return stack in 256 cycles. The readies rise
       together in the cycle after it, 259 to 262 core cycles after the
       rising edge of ``core_rst_n``. Prediction starts at the first
       redirect, which gives only the start address
       (``ex_redirect_target``). A commit or hint that names an entry is
       dropped and counted in event counter 6, because the queue is empty. An
       AHB access that needs the core domain and is presented in the first
       fabric cycle after the release is carried out, a ``FLUSH`` or
       ``DEBUG_READ`` once the flush has ended.
   * - ``fabric_rst_n``
     - ``CTRL`` and the AHB subordinate are reset. The manager must drive
       IDLE, and ``ahb_hreadyout`` is high from the first ``fabric_clk`` edge
       of the reset with ``ahb_hresp`` low. In the core domain any operation
       that the AHB side requested is abandoned and the acknowledge is
       cleared at the edge after the core domain first sees the reset. A
       table flush already running completes, the enables return to their
       reset value 0x1F in the core domain, and prediction and the queue
       continue.
     - The subordinate leaves reset two ``fabric_clk`` edges after
       ``fabric_rst_n`` rises. A transfer presented in those two cycles is
       held with ``ahb_hreadyout`` low and then carried out.

Port budgets
------------

The budgets are the delays taken outside the block, counted from the clock
edge. Every port is modelled with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF
load, and the minimum delay on every port is 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 24 24

   * - edge
     - ports
     - clock
     - input delay
     - output delay
   * - east
     - ``fq_``
     - ``core_clk``
     - 400 ps
     - 450 ps
   * - west
     - ``dp_``
     - ``core_clk``
     - 500 ps
     - 450 ps
   * - west
     - ``ex_``
     - ``core_clk``
     - 610 ps
     - 390 ps
   * - north in, south out
     - ``rf_``
     - ``core_clk``
     - 555 ps
     - 555 ps
   * - north
     - ``ahb_``
     - ``fabric_clk``
     - 1,250 ps
     - 1,250 ps
   * - south
     - ``scan_``
     - both
     - 40% of the period
     - 40% of the period

In scan shift every port has 40% of the 10 ns period each way. Every input of
the core domain is registered on arrival except ``fq_ready``, which acts in
the same cycle, and every output leaves a register.
``core_rst_n`` and ``fabric_rst_n`` have no budget against a clock. Their
wires inside the block are bounded to one core period (1.111 ns) and have no
hold check.

What the neighbours must guarantee
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - neighbour
     - guarantee
   * - direction predictor
     - The hint for the block shown on ``dp_req`` in cycle *m* is presented
       in cycle *m* + 2. A later hint is dropped and counted, and the block is
       predicted from the BTB alone.
   * - execution unit, commits
     - Commit records arrive in program order, at most one a cycle, one for
       each committed branch and one at the end of every block. The
       block-end record is merged with the block's last branch, and has type
       none for a block without one. Each record carries the branch address
       and the target the block was predicted with.
   * - execution unit, redirects
     - A redirect names only a block that the fetch unit has read and that is
       still allocated. The first redirect after a core reset gives the start
       address.
   * - fetch unit
     - Entries are taken with valid and ready. An entry stays allocated after
       it is read, until its block-end record.

A commit record, redirect or hint that names an entry not in the queue is
dropped and counted in event counter 6, so a neighbour that breaks these
rules shows there.

Refill bus
----------

The 289-bit refill bus (``rf_in_valid`` and 288 data bits) passes from the
north edge to the south edge in exactly two ``core_clk`` cycles in mode
``func`` and through a core reset. It has no ready, and no beat is dropped. In
scan shift its two stages are part of the scan chains, and ``rf_out_valid``
and ``rf_out_data`` carry chain data. The L2 and the instruction cache must
count these two cycles in their own latency.

AHB-Lite registers
------------------

The AHB-Lite subordinate runs on ``fabric_clk`` and takes 32-bit accesses
only. Any other size, and any address not in the map, gets an ERROR response.
An access that needs the core domain stalls its data phase until the core
domain answers, and ends with ERROR when the core domain is in reset. The bit
fields are in the interface manual, section AHB-Lite registers.

.. list-table::
   :header-rows: 1
   :widths: 22 24 12 42

   * - address
     - register
     - access
     - function
   * - 0x000
     - ``CTRL``
     - RW
     - enables of the L0 buffer, BTB, indirect tables, return stack and
       training
   * - 0x004
     - ``STATUS``
     - RO
     - core domain out of reset and flushed
   * - 0x008
     - ``FLUSH``
     - WO
     - table flush
   * - 0x00C
     - ``DEBUG_READ``
     - WO
     - read one row of one table macro
   * - 0x010, 0x014
     - ``DEBUG_DATA_LO``, ``DEBUG_DATA_HI``
     - RO
     - the row read last
   * - 0x020 to 0x03C
     - ``EVENT`` 0 to 7
     - RW
     - event counters, cleared by a write

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - port
     - width
     - function
   * - ``scan_en``
     - 1
     - shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - 1
     - bypasses the reset synchronizers
   * - ``scan_in``
     - 16
     - chain inputs
   * - ``scan_out``
     - 16
     - chain outputs

In functional mode ``scan_en`` and ``scan_mode`` must be held low. In scan
shift both are high, both clocks run at 100 MHz and the tester must hold
``core_rst_n`` and ``fabric_rst_n`` high, because the shift constraints time
no path from either reset. The 16 chains are stitched by location, and no
chain mixes the two clock domains. The 32 synchronizer flops are on no chain,
8 in the four reset synchronizers and 24 in the two-stage synchronizers of the
enables, the status bit, the request, the acknowledge, the two links and the
two reset copies.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - chains
     - clock
     - flops a chain
   * - 0, 5 and 10
     - ``core_clk``
     - 663
   * - 1 to 4, 6 to 9 and 11 to 14
     - ``core_clk``
     - 664
   * - 15
     - ``fabric_clk``
     - 147
   * - all 16
     -
     - 10,104 in all

The lengths are those of A0's chain reference of run r19, which
``make scan-chains`` writes from the placed database to
``build/bpu/reports/scan_chains.txt``, and the shift simulation of the final
netlist shifted every chain at these lengths. B0 puts its seven new flops
into the nearest chain of ``core_clk``, which its chain reference names, and
that reference is written from its final database to
``build/bpu_b0/reports/scan_chains.txt``. In run r19 they went into chain 4,
which grew to 671 flops, and every other chain kept its A0 length.
Each reference lists the
flops of every chain in shift order, from the one behind ``scan_in`` to the
one in front of ``scan_out``.

Power
-----

The supply nets are ``VDD`` and ``VSS``. Their pins are vertical M7 straps
across the whole core height, and the core's M8 and M9 grid must land on
them. Each net has 28 pins, 27 at a pitch of 10.8 um and one more over the
queue's register file column, and each ``VSS`` strap stands 0.96 um west of its
``VDD`` strap.

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 56

   * - net
     - pins
     - size
     - x of the pin centres (run r7)
   * - ``VDD``
     - 28
     - 0.544 um x 142.578 um, y 2.151 um to 144.729 um
     - 5.120 um and every 10.8 um to 285.920 um, and 226.864 um
   * - ``VSS``
     - 28
     - 0.544 um x 142.578 um, y 2.151 um to 144.729 um
     - 4.160 um and every 10.8 um to 284.960 um, and 225.904 um

Inside the block the grid is built of the straps below. Each pitch holds one
``VDD`` and one ``VSS`` strap, and vias join M1 to M2, M2 to M5, M5 to M6 and
M6 to M7, and the macros' M4 supply stripes to M5. B0 keeps A0's grid
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 14 30

   * - layer
     - direction
     - width
     - spacing
     - pitch
     - covers
   * - M1, M2
     - horizontal
     - 0.018 um
     -
     - 0.54 um
     - the rows
   * - M5
     - vertical
     - 0.12 um
     - 0.072 um
     - 5.4 um
     - the core and the SRAMs
   * - M5
     - vertical
     - 0.12 um
     - 0.072 um
     - 1.08 um
     - the register files
   * - M6
     - horizontal
     - 0.288 um
     - 0.096 um
     - 5.4 um
     - the core
   * - M7
     - vertical
     - 0.544 um
     - 0.416 um
     - 10.8 um
     - the core, and the block's pins

.. list-table::
   :header-rows: 1
   :widths: 40 14 20 26

   * - macro
     - count
     - power each
     - power
   * - ``fakeram_256x64``
     - 16
     - 4 mW
     - 64 mW
   * - ``fakeregfile_32x46``
     - 5
     - 1.5 mW
     - 7.5 mW

The macro figures are planning values. The block holds its static drop to 3%
of the supply on each rail, measured from its M7 pins with ideal supplies
there. The sign-off power check of run r19 gave 157.6 mW for A0 on the
sustained workload at TT, and its IR drop check found these drops.

.. list-table::
   :header-rows: 1
   :widths: 10 14 20 56

   * - rail
     - limit
     - A0, run r19
     - worst at
   * - ``VDD``
     - 3%
     - 1.30% (9.12 mV)
     - clock buffer ``clkbuf_3_3_0_core_clk_regs`` at (68.148, 100.71) um
   * - ``VSS``
     - 3%
     - 1.11% (7.77 mV)
     - register file ``u_core.u_queue.g_checkpoint[1].u_regfile.u_macro``
       at (226.384, 118.896) um

These drops are estimates, because the kit's SRAM views are typical only and
the macro power is the plan's figure. The top's grid adds its own drop down
to the M7 pins, which these figures leave out and which is budgeted on top of
the block's 3%. Of that 3%, the block takes 1.30% on ``VDD`` and 1.11% on
``VSS``. B0 adds 46 cells to A0 and keeps its grid. In run r19 its drops
were 1.27% on ``VDD`` and 1.11% on ``VSS``, and its power was 157.7 mW.

Hand-off views
--------------

``make views`` builds the hand-off views of both steppings from their final
databases, A0's under ``build/bpu/views`` and B0's under
``build/bpu_b0/views``, with the same file names. Liberty and SPEF are written
for each sign-off corner (SS, TT and FF) and SDC for each mode, each corner and
mode in an OpenROAD session of its own, so that no view mixes corners. The
netlist, LEF and SDC are written in the SS sessions before extraction. The
sizes are those of the views that the current flow built from A0's final
database of run r19 and B0's of the same run.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - file
     - contents
     - A0
     - B0
   * - ``bpu.gds``
     - the layout of the block
     - 130.3 MB
     - 130.5 MB
   * - ``bpu.lef``
     - the abstract, with the outline, pins and obstructions on M1 to M7
     - 186 kB
     - 186 kB
   * - ``bpu.v``
     - the final Verilog netlist, without fill cells
     - 7.84 MB
     - 7.85 MB
   * - ``bpu_ss.lib``
     - the timing model of the ports at SS (0.63 V, 100 C), in mode ``func``
     - 916 kB
     - 916 kB
   * - ``bpu_tt.lib``
     - the timing model of the ports at TT (0.70 V, 25 C), in mode ``func``
     - 914 kB
     - 914 kB
   * - ``bpu_ff.lib``
     - the timing model of the ports at FF (0.77 V, 0 C), in mode ``func``
     - 913 kB
     - 913 kB
   * - ``bpu_ss.spef``, ``bpu_tt.spef``, ``bpu_ff.spef``
     - parasitics extracted from the final layout, the same extraction at
       every corner
     - 125.6 MB each
     - 125.8 MB each
   * - ``bpu_func.sdc``
     - the constraints of mode ``func`` as read by the timer
     - 504 kB
     - 504 kB
   * - ``bpu_shift.sdc``
     - the constraints of mode ``shift`` as read by the timer
     - 475 kB
     - 475 kB

The timing models are written without the clock ports' driving cell, which
would otherwise be counted into every arc. The SDC files give each port budget
against the register nearest the mean clock arrival (``-reference_pin``), and
the sources of both modes are in ``constraints/``. The kit's extraction rules
hold a single model, with no minimum or maximum RC corner. The three SPEF
files of a stepping therefore hold the same nominal extraction and differ only
in their date line, and sign-off times SS, TT and FF on that same extraction
too. The corner of each timing model is set by its cell libraries alone. In
A0's views the clock-to-output delay of ``fq_flush`` at the smallest load is
683 ps at SS, 501 ps at TT and 395 ps at FF. The timing of every view rests on the
kit's typical-only SRAM views and is an estimate.
