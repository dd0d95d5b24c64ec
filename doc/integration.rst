Ravenna-BPU integration notes
=============================

The block ``bpu`` is one hard macro for each core. Its outline, fixed at RTL
freeze, is a die of 288.144 um x 146.880 um around a core of 283.824 um x
142.560 um, with its long edges north and south. Its signals are routed on M1 to M7, and
its supply pins are M7 straps, so M8 and M9 over the block belong to the
core's grid. What the block does at its ports and registers is given in the
interface manual, and its floorplan and clocking in the specification.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - edge
     - ports
     - neighbour
   * - west
     - ``ex_``, ``dp_``, ``core_rst_n``
     - execution unit, direction predictor
   * - east
     - ``fq_``
     - fetch unit
   * - north
     - ``rf_in_``, ``ahb_``, ``fabric_clk``, ``fabric_rst_n``
     - L2 refill bus, fabric
   * - south
     - ``rf_out_``, ``scan_``, ``core_clk`` at the middle
     - instruction cache, test controller, clock tree

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - port
     - functional mode
     - scan shift
     - notes
   * - ``core_clk``
     - 900 MHz
     - 100 MHz
     - everything but the AHB subordinate
   * - ``fabric_clk``
     - 400 MHz
     - 100 MHz
     - AHB subordinate, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - active low
     - direct
     - asserted asynchronously, released through a synchronizer
   * - ``fabric_rst_n``
     - active low
     - direct
     - asserted asynchronously, released through a synchronizer

The two clocks need no phase or frequency relation. The block builds its own
clock tree from each clock pin, and the port budgets below count from the mean
clock arrival at its port registers.

Either reset can be asserted and released at any time, alone or with the
other. After ``core_rst_n`` is released the block flushes its tables and
raises its readies no later than 262 core cycles later, and it starts
predicting at the first redirect, which must give the start address. In
scan shift the reset synchronizers are bypassed and each reset port drives
its domain's reset directly. The refill pass-through has no reset.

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
north edge to the south edge in exactly two ``core_clk`` cycles, in every mode
and through a core reset. It has no ready, and no beat is dropped. The L2 and
the instruction cache must count these two cycles in their own latency.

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
no path from either reset. The 16 chains are
stitched by location, and no chain mixes the two clock domains. The
synchronizer flops are not on any chain. Chains 0 to 14 hold 644 or 645
``core_clk`` flops each and chain 15 holds the 148 ``fabric_clk`` flops (runs
a0 and r1, placed database).

Power
-----

The supply nets are ``VDD`` and ``VSS``. Their pins are vertical M7 straps,
one pair every 10.8 um and one more pair over the queue's register file
column, and the core's M8 and M9 grid must land on them. Inside, M5 and M6
straps cover the cells and the macros.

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

The macro figures are planning values. The cell power will come from the
sustained workload on the final netlist and is not measured yet. The block
holds its static drop to 3% of the supply on each rail, measured from its M7
pins. That 3% is the block's whole share, and because drops add, the core's
grid down to those pins must be budgeted on top of it.

Hand-off views
--------------

``make views`` builds the hand-off views from the routed database and writes
them under ``build/bpu/views``. Each corner's Liberty and SPEF come from an
OpenROAD session of their own, so that no view mixes corners, and the timing
model is written without the clock ports' driving cell.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - view
     - contents
   * - GDS
     - the layout of the block
   * - LEF
     - the abstract, with the outline, pins and obstructions on M1 to M7
   * - Liberty
     - the timing model of the ports, at the slow (SS) and fast (FF) corners
   * - netlist
     - the final Verilog netlist
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - the constraints of mode ``func`` as read by the timer, and the sources
       of both modes in ``constraints/``

``make signoff`` built all eight views from the final databases of runs a0
and r1 (the GDS, LEF, netlist, SDC, and Liberty and SPEF at both corners). Their
timing rests on the kit's typical-only SRAM views and is an estimate.
