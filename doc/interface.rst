Ravenna-BPU interface
=====================

The block ``bpu`` has two clock domains. Everything but the AHB slave runs on
``core_clk``. The AHB slave and its registers run on ``fabric_clk``, which is
asynchronous to ``core_clk``. This manual gives what is seen at the ports and
registers, cycle by cycle where the timing is fixed, so that the block can be
verified from it. The design behind it is in the specification.

Conventions
-----------

An instruction address is VA[47:2] and is written ``pc`` (46 bits). A fetch
block is the aligned 32-byte block VA[47:5]; its block address ``B`` is
``pc[45:3]`` and the slot of an instruction is ``pc[2:0]``. A block starts at
any slot and ends at its first taken branch, or at slot 7.

Cycles are counted on ``core_clk``. Cycle *n* is the interval after rising
edge *n*, and a register loaded at edge *n* shows its value in cycle *n*. A
transfer on a valid/ready pair is presented in the cycle in which both are
high and accepted at the next edge. Unless a section says otherwise, every
output of the core domain is driven by a register, and every input of the core
domain except ``fq_ready`` is registered on arrival.

Branch types are encoded on three bits.

.. list-table::
   :header-rows: 1

   * - code
     - type
     - taken
     - target
   * - 0
     - none (block end without a branch)
     - never
     - none
   * - 1
     - conditional
     - by direction
     - direct
   * - 2
     - jump
     - always
     - direct
   * - 3
     - call
     - always
     - direct, pushes the return address
   * - 4
     - return
     - always
     - return stack
   * - 5
     - indirect jump
     - always
     - indirect
   * - 6
     - indirect call
     - always
     - indirect, pushes the return address
   * - 7
     - reserved, treated as code 0
     -
     -

The return address of a call at ``pc`` is ``pc + 1``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - AHB clock, 400 MHz
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric domain reset, active low
   * - ``fq_valid``
     - out
     - 1
     - core
     - queue entry presented
   * - ``fq_ready``
     - in
     - 1
     - core
     - fetch unit takes the entry
   * - ``fq_entry``
     - out
     - 92
     - core
     - ``{start_pc[45:0], next_pc[45:0]}``
   * - ``fq_end_slot``
     - out
     - 3
     - core
     - last slot of the block
   * - ``fq_index``
     - out
     - 5
     - core
     - queue index of the entry
   * - ``fq_flush``
     - out
     - 1
     - core
     - entries presented before this cycle precede a redirect
   * - ``dp_req_valid``
     - out
     - 1
     - core
     - a block issues in P0 this cycle
   * - ``dp_req_addr``
     - out
     - 46
     - core
     - start ``pc`` of the block in P0
   * - ``dp_req_index``
     - out
     - 5
     - core
     - queue index of the block in P0
   * - ``dp_out_valid``
     - out
     - 1
     - core
     - outcome of a block that left P3
   * - ``dp_out_index``
     - out
     - 5
     - core
     - its queue index
   * - ``dp_out_end_slot``
     - out
     - 3
     - core
     - its end slot
   * - ``dp_out_taken``
     - out
     - 1
     - core
     - it ends in a predicted taken branch
   * - ``dp_out_squash``
     - out
     - 1
     - core
     - it overrode its P0 guess, younger blocks were squashed
   * - ``dp_hint_valid``
     - in
     - 1
     - core
     - direction hint for one block
   * - ``dp_hint_ready``
     - out
     - 1
     - core
     - hint accepted
   * - ``dp_hint_index``
     - in
     - 5
     - core
     - queue index the hint is for
   * - ``dp_hint_taken``
     - in
     - 8
     - core
     - predicted direction of a conditional branch in each slot
   * - ``ex_redirect_valid``
     - in
     - 1
     - core
     - redirect after a mispredicted branch
   * - ``ex_redirect_ready``
     - out
     - 1
     - core
     - redirect accepted
   * - ``ex_redirect_index``
     - in
     - 5
     - core
     - queue index of the block holding the branch
   * - ``ex_redirect_pc``
     - in
     - 46
     - core
     - address of the branch
   * - ``ex_redirect_type``
     - in
     - 3
     - core
     - branch type
   * - ``ex_redirect_taken``
     - in
     - 1
     - core
     - resolved direction
   * - ``ex_redirect_target``
     - in
     - 46
     - core
     - resolved target
   * - ``ex_commit_valid``
     - in
     - 1
     - core
     - commit record
   * - ``ex_commit_ready``
     - out
     - 1
     - core
     - commit record accepted
   * - ``ex_commit_index``
     - in
     - 5
     - core
     - queue index of the block
   * - ``ex_commit_pc``
     - in
     - 46
     - core
     - address of the branch, or of the last instruction of a block without one
   * - ``ex_commit_type``
     - in
     - 3
     - core
     - branch type, 0 for a block end without a branch
   * - ``ex_commit_taken``
     - in
     - 1
     - core
     - resolved direction
   * - ``ex_commit_target``
     - in
     - 46
     - core
     - resolved target
   * - ``ex_commit_pred_target``
     - in
     - 46
     - core
     - target the block was predicted with (``next_pc`` of its entry)
   * - ``ex_commit_mispredict``
     - in
     - 1
     - core
     - the branch caused a redirect
   * - ``ex_commit_end``
     - in
     - 1
     - core
     - last record of the block
   * - ``rf_in_valid``
     - in
     - 1
     - core
     - refill beat
   * - ``rf_in_data``
     - in
     - 288
     - core
     - refill data
   * - ``rf_out_valid``
     - out
     - 1
     - core
     - refill beat, two cycles later
   * - ``rf_out_data``
     - out
     - 288
     - core
     - refill data, two cycles later
   * - ``ahb_hsel`` to ``ahb_hready``
     - in
     -
     - fabric
     - AHB-Lite subordinate inputs: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - fabric
     - AHB-Lite subordinate outputs
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - scan mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, low in the RTL and driven by the chains after
       scan insertion

In functional mode ``scan_en`` and ``scan_mode`` are held low.

Core domain start-up
--------------------

``core_rst_n`` is asserted asynchronously and released through a two-stage
reset synchronizer. While the core domain is in reset, ``fq_valid``,
``dp_req_valid``, ``dp_out_valid``, ``dp_hint_ready``, ``ex_redirect_ready``
and ``ex_commit_ready`` are low. The reset also sets the L0 and BTB
replacement pointers to 0.

The release starts the table flush, which writes an invalid entry into every
row of the 16 table macros, clears the L0 buffer, and clears the path history,
the folded histories and the return stack. The flush takes 256 cycles. The
readies stay low until it ends and rise together in the cycle after it, no
earlier than cycle 259 and no later than cycle 262 after the rising edge of
``core_rst_n``. They stay high until the next reset or table flush, except as
the sections below state.

Prediction does not start until the first redirect after the reset. That
redirect gives only the start address, ``ex_redirect_target`` (its index,
``pc``, type and taken fields are ignored), and the first block takes queue
index 0. No checkpoint is restored for it, because the checkpoint memory
keeps data from before the reset. The history and the return stack start
empty, and the issue, read and retire pointers all start at 0, so the whole
queue is free. Until then
``dp_req_valid`` stays low, ``dp_req_addr`` and ``dp_req_index`` are zero, and
the queue is empty.

The refill pipeline has no reset and is not affected by ``core_rst_n``.

Block request and issue
-----------------------

A block issues in P0. In that cycle ``dp_req_valid`` is high, ``dp_req_addr``
is its start ``pc`` and ``dp_req_index`` its queue index. Indices are given
in order, modulo 32. In every cycle ``dp_req_addr`` and ``dp_req_index`` show
the block address register and the issue index register, which change only at
the edge after an issue (to the predicted next block and the next index), at
an override, and at a redirect restart. The block then goes through P1, P2 and
P3 in the next three cycles, and leaves P3 into the queue.

Issue in cycle *m* needs all of these:

* prediction is running (after the first redirect) and no table flush is in
  progress,
* no bubble is taken in cycle *m* (see Table writes and bubbles),
* no redirect was accepted at edge *m* - 1, and none that was not dropped at
  edge *m* - 2,
* the queue has room, judged in cycle *m* - 1:
  ``(I + v - R) mod 64 < 32``, where ``I`` is the issue index register
  (6 bits, ``dp_req_index`` being its low 5 bits), ``v`` is ``dp_req_valid``
  and ``R`` is the retire pointer (6 bits), all as they are in cycle *m* - 1.

An override in cycle *m* - 1 does not change that judgement: the squashed
blocks still count for it.

The retire pointer ``R`` counts allocated block-end commit records. Such a
record whose C1 is cycle *c* (see Commit) increments ``R`` at edge *c* + 1, so
it first counts in cycle *c* + 1 and first allows an issue in cycle *c* + 2.

Prediction and override
-----------------------

In P0 the block's next address is guessed from the L0 buffer (an L0 hit gives
a taken branch with its slot, type and target, a miss gives no taken branch).
The guess sets the block address register for the next cycle, so an L0 hit
costs no bubble.

In P3 the block is predicted again from the main BTB, the direction hint,
the return stack and the indirect tables (specification, section Prediction).
When the P3 prediction differs from the P0 guess in taken, end slot, type or
next address, the block overrides. In the cycle after its P3 cycle *t*:

* ``dp_out_squash`` is high with the block's outcome,
* the blocks that were in P0, P1 and P2 in cycle *t* are discarded, and no
  ``dp_out`` is given for them,
* the block address register holds the P3 next address and the issue index
  register the block's index plus one, so the corrected next block can issue
  in cycle *t* + 1.

A taken branch that misses the L0 buffer therefore costs three bubbles.

Block outcome
-------------

Each block that leaves P3 in cycle *t* gives ``dp_out_valid`` in cycle *t* + 1,
with its index, end slot, taken flag and squash flag. A block is written into
the queue at the same edge. While ``dp_out_valid`` is low the other ``dp_out``
outputs hold their last values (zero after reset).

A block discarded by a redirect accepted at edge *t* or *t* - 1 gives no
outcome and is not written into the queue.

Direction hints
---------------

The hint for a block that issued in cycle *m* must be presented in cycle
*m* + 2. It is registered and used in P3 (cycle *m* + 3) when its index equals
the index of the block then in P3. A hint accepted with no matching block in
P3 in the following cycle is dropped and counted as a dropped transfer. A hint
that matches a P3 block which a redirect discards in that cycle is not
counted. A
block with no hint predicts each conditional branch that the BTB holds as
taken. ``dp_hint_ready`` is high whenever the core domain is out of reset and
out of a table flush.

Queue read by the fetch unit
----------------------------

Entries are presented in index order on ``fq_valid``, ``fq_entry``,
``fq_end_slot`` and ``fq_index``, with a standard valid/ready handshake:
while ``fq_valid`` is high and ``fq_ready`` is low the outputs do not change.
``fq_ready`` acts in the same cycle. An entry written at the end of P3 in
cycle *t* is presented in cycle *t* + 2, or in the cycle after the entry before
it is taken when that is later. While ``fq_valid`` is low, ``fq_entry``,
``fq_end_slot`` and ``fq_index`` hold the last entry presented (zero after
reset).

A redirect accepted at edge *k* that is not dropped raises ``fq_flush`` for
cycle *k* + 1 only, and ``fq_valid`` is low in that cycle. An entry presented
in cycle *k* or earlier whose index lies after the named one is on the
discarded path, and the fetch unit must discard every such entry that it
holds, including one that it takes after the execution unit's flush. Entries presented from
cycle *k* + 2 on follow the redirect. An entry presented in cycle *k* and not
taken is withdrawn at the flush, which is the only case in which ``fq_valid``
falls without a transfer. The first redirect after a core reset also raises
``fq_flush``.

The entry carries the block's start ``pc`` in ``fq_entry[91:46]`` and the
predicted ``pc`` of the next block in ``fq_entry[45:0]``. ``fq_end_slot`` is
the slot of the taken branch that ends the block, or 7. A block that is not
predicted taken has ``next_pc = {B + 1, 3'b000}``.

The queue has 32 entries, freed in order by block-end commit records. Entries
that the fetch unit has read stay allocated until they are freed.

Redirect
--------

A redirect names the queue index of the block holding the mispredicted branch,
which the fetch unit has already read. Accepted at edge *k*:

* the blocks in P0 to P3 in cycle *k* are discarded (a block may still show
  ``dp_req_valid`` in cycle *k*, and is discarded with the others without
  changing the block address register or the speculative state),
* every entry after the named one is discarded, the fetch side's read pointer
  moves to the entry after it, ``fq_valid`` is low from cycle *k* + 1
  until new entries arrive, and ``fq_flush`` is high in cycle *k* + 1 (see
  Queue read by the fetch unit),
* the history and return stack are restored from the named block's checkpoint
  and the resolved branch is applied to them (a taken branch appends to the
  path history, a call pushes ``pc + 1``, a return pops),
* the issue index register is loaded at edge *k* + 1 with the named index
  plus one, and the block address register at edge *k* + 3 with the restart
  address, which is the resolved target if the branch is taken and ``pc + 1``
  otherwise.

The checkpoint read address is presented in cycle *k*, the read data and the
resolved branch are registered at edge *k* + 2, and the restored history and
return stack take effect at edge *k* + 3. No block issues in cycles *k* + 1
and *k* + 2. The first block after the redirect can issue in cycle *k* + 3,
and its outcome appears in cycle *k* + 7. ``ex_redirect_ready`` is low in
cycle *k*, so redirects are accepted every other cycle at most.

Two redirects accepted at edges *k* and *k* + 2 take effect in order. The
earlier one's restore completes at edge *k* + 3, which loads the block address
register with its restart address, pushes its return address when its branch
is a call and appends its path entry when the branch is taken. The later one
then restores its own checkpoint at edge *k* + 5. The earlier push and path
entry stay written. They lie outside the later checkpoint's stack and history,
but a return predicted from an empty stack reads whatever its top entry holds,
and that can be the earlier push. The issue index register shows the later
redirect's index from edge *k* + 3, so ``dp_req_addr`` and ``dp_req_index``
show the earlier restart address with the later index in cycles *k* + 3 and
*k* + 4, while ``dp_req_valid`` is low.

A redirect whose index names no allocated entry is dropped and counted, except
the first redirect after a core reset, which starts prediction. The index is
judged against ``R`` and ``I`` as they are in the cycle in which the redirect
is presented (allocated when ``(index - R) mod 32 < (I - R) mod 64``). A
dropped redirect still stops issue in cycle *k* + 1 (not in *k* + 2) and
takes the checkpoint port in cycle *k*, but discards nothing and changes no
state.

Commit
------

The execution unit sends one commit record per cycle at most, in program
order: one for each committed branch and one at the end of every block,
merged with the block's last branch where it has one. A block-end record
(``ex_commit_end`` high) frees the block's entry. A record whose index names
no allocated entry is dropped and counted, and writes no table.

A record accepted at edge *k* normally enters stage C1 in cycle *k*. In C1 it
reads the block's metadata and presents the checkpoint read address, in C2 it
forms every table write for the branch, and in C3 the writes reach the macro
ports and happen at the end of C3. An allocated block-end record increments
the retire pointer ``R`` at the end of C1, and a dropped one leaves it
unchanged.

A record's index is judged in its C1, against ``R`` and ``I`` as they are in
that cycle (allocated when ``(index - R) mod 32 < (I - R) mod 64``), and C2
and C3 use that result. The record's own increment of ``R`` therefore does
not count. For example, a block-end record for index 5 whose C1 sees
``R`` = 5 and ``I`` = 12 is allocated and trains, although ``R`` is 6 in its
C2.

The checkpoint read port serves one request per cycle, and a redirect goes
first. A record's C1 is therefore the first cycle that is not before its
acceptance edge, comes after the C1 of the previous record, and is not the
cycle after a redirect's acceptance edge. A redirect and a commit accepted at
one edge thus move the commit's C1, and with it its bubble, writes and retire,
one cycle later. ``ex_commit_ready`` is low in cycle *c* when the record
accepted at edge *c* has its C1 after cycle *c*, and high otherwise, apart from
reset and flush.

Table writes and bubbles
------------------------

A commit record takes one bubble when its type is indirect (5 or 6), or when
it is mispredicted and taken. The bubble is taken whether or not a table is
finally written (a dropped record, a record from before the last flush, or
training disabled). A record whose C1 is cycle *c* and that takes one stops
issue in cycle *c* + 1. In cycle *c* + 2 (its C3), P1 is empty and the writes
use the macro ports. A block that issues in cycle *c* or earlier reads the
tables before the write, and one that issues in cycle *c* + 2 or later reads
them after it.

A debug read takes one bubble in the same way.

Table flush
-----------

A table flush, started by a ``FLUSH`` write, writes zero into every row of
the 16 table macros. Its first cycle *s* is the first cycle in which
``dp_hint_ready`` is low, and ``ex_commit_ready`` and ``ex_redirect_ready``
are low in that cycle too. No block issues in cycles *s* to *s* + 256, and
the three readies rise together in cycle *s* + 257, when issue can resume.

Each commit record is judged against *s* in its C2:

* A record whose C2 is before cycle *s* trains as usual. Its writes happen
  by the end of cycle *s*, before the flush reaches their rows, so they leave
  nothing in the tables.
* A record whose C2 falls in cycles *s* to *s* + 256 writes no table.
* A record whose C2 comes after the flush trains only when its block issued
  in cycle *s* + 257 or later.

A record accepted at edge *s* has its C2 in the flush.

Throughput
----------

With the queue not full, one block issues per cycle except:

* in a bubble cycle,
* in cycles *k* + 1 and *k* + 2 after a redirect accepted at edge *k*, and in
  cycle *k* + 1 alone after a dropped one (a block in cycle *k* is discarded
  unless the redirect is dropped),
* before the first redirect after reset, during reset and during a flush.

Overrides do not stop issue, but the three blocks issued after the overriding
block are discarded. The testbench counts ``lost_predict_cycles`` as the cycles
in which no block issues although prediction is running and none of these
reasons applies, which must be zero. It checks separately that every override
discards exactly the blocks issued in the three cycles before the corrected
block issues.

Refill pass-through
-------------------

``rf_out_valid`` and ``rf_out_data`` equal ``rf_in_valid`` and ``rf_in_data``
delayed by exactly two ``core_clk`` cycles in mode ``func`` and through a core
reset. There is no ready. In scan shift the two stages are part of the scan
chains, and ``rf_out_valid`` and ``rf_out_data`` carry chain data.

AHB-Lite registers
------------------

The subordinate responds to 32-bit accesses (``ahb_hsize`` = 2) at word
addresses. Whenever no transfer to it is in its data phase, ``ahb_hreadyout``
is high and ``ahb_hresp`` low. Any other size, any address not listed and
any access that the access column does not allow (a read of ``FLUSH`` or
``DEBUG_READ``, a write of ``STATUS``, ``DEBUG_DATA_LO`` or ``DEBUG_DATA_HI``)
get an ERROR response and have no effect. Registers that need the core domain
stall the data phase (``ahb_hreadyout`` low) until the core domain answers.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``CTRL``
     - RW
     - 0x1F
     - enables: bit 0 L0 buffer, bit 1 BTB, bit 2 indirect tables, bit 3
       return stack, bit 4 training
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 is high when the core domain is out of reset and its start-up
       flush has ended
   * - 0x008
     - ``FLUSH``
     - WO
     -
     - writing 1 to bit 0 flushes the tables, the transfer completes when the
       flush has ended
   * - 0x00C
     - ``DEBUG_READ``
     - WO
     -
     - reads one row of one macro, bits [3:0] select the macro and bits [11:4]
       the row, and the transfer completes when the row is held in
       ``DEBUG_DATA``
   * - 0x010
     - ``DEBUG_DATA_LO``
     - RO
     - 0
     - bits 31:0 of the last debug read
   * - 0x014
     - ``DEBUG_DATA_HI``
     - RO
     - 0
     - bits 63:32 of the last debug read
   * - 0x020 + 4 *e*
     - ``EVENT`` *e*
     - RW
     - 0
     - event counter *e* (0 to 7), read as 32 bits, cleared by any write

Bits not listed read as zero, and writes to them are ignored.

Reads of ``EVENT`` registers and writes of ``FLUSH``, ``DEBUG_READ`` and
``EVENT`` registers need the core domain. It starts the operation (the counter
read, the first cycle of the flush or the bubble of the debug read) within one
``fabric_clk`` cycle and seven core cycles of the ``fabric_clk`` edge that ends
the address phase. The subordinate raises its request only once it sees the
acknowledge low, so an access that follows another access to the core domain
can wait for that access's acknowledge to return to zero. Its operation then
starts by the later of that bound and three ``fabric_clk`` cycles and 13
core cycles after the ``fabric_clk`` edge that ends the previous access. Both
bounds allow on each crossing for a wire of up to 1.111 ns and for a first
flop that settles late. In a simulation of the RTL they are one ``fabric_clk``
cycle and five core cycles, and two ``fabric_clk`` cycles and eight core
cycles.

The first access to the core domain after a reset also waits for the links of
the handshake, so its operation starts by the later of the first bound above
and a bound counted from the release. After a fabric reset that bound is four
``fabric_clk`` cycles and 17 core cycles after ``fabric_rst_n`` rises. The core
domain sees the release by the sixth core edge after it and raises its link
four edges later, the subordinate sees the link by the third ``fabric_clk``
edge after that and raises its request at the next one, and the seven core
cycles of the first bound follow. After a core reset, a counter access starts
its read by six ``fabric_clk`` cycles and 11 core cycles after ``core_rst_n``
rises, or by four ``fabric_clk`` cycles and 14 core cycles if that is later.
The first figure waits for the subordinate's link, which rises at the sixth
edge after the release and must then be seen high for four core cycles. The
second waits for the core domain's link, which rises at the seventh core edge
after the release. A ``FLUSH`` or ``DEBUG_READ`` waits for the start-up flush
as well.

A debug read waits for every commit bubble that is pending, so the
bounds grow by one core cycle for each. A ``FLUSH`` or ``DEBUG_READ`` that
reaches the core domain while a table flush runs starts once the flush
has ended, and a counter access does not wait for the flush. The core domain
answers at the end of the counter read's cycle, of the third cycle after the
debug read's bubble, or of the cycle in which the readies rise after the
flush, and the data phase ends at the fourth or fifth ``fabric_clk`` edge
after that answer.

Other registers answer with at most four wait states (one for a ``FLUSH``
write with bit 0 low, whose data arrives in the data phase, and three for the
first transfer after a fabric reset). An AHB flush writes zero into the 16
table macros and clears the L0 valid bits. It keeps the path history, the
folds, the return stack and the replacement pointers, and the L0 buffer is not
trained while it runs. ``CTRL`` bits reach the core domain through two-stage
synchronizers and take effect from the second to the fourth ``core_clk`` edge
after the ``fabric_clk`` edge that ends the write's data phase.

Macro numbers for ``DEBUG_READ``: 0 to 7 are the BTB macros, way *w* and bank
*k* at ``2w + k``, and 8 to 15 are the indirect tables, table *t* (0 for T1 to
3 for T4) and bank *k* at ``8 + 2t + k``. Entry formats are in the
specification, section Tables.

The event counters count in the core domain and wrap at 2\ :sup:`32`. A core
reset clears them, and a fabric reset leaves them. Each event is counted one
cycle after it happens. Events 2 and 3 happen in the cycle after the accepting
edge. A cycle with several dropped transfers counts once in event 6. A dropped
commit record's event 6 happens in the cycle after its C1, and a dropped
redirect or hint accepted at edge *k* has its event 6 in cycle *k* + 1. Event
7 counts a cycle only when the queue's room is the one reason that stops
issue, and not in the first cycle of a flush.

.. list-table::
   :header-rows: 1

   * - e
     - event, counted once per core cycle in which it happens
   * - 0
     - a block leaves P3 into the queue (``dp_out_valid``)
   * - 1
     - an override (``dp_out_squash``)
   * - 2
     - a redirect is accepted, dropped ones included
   * - 3
     - a commit record is accepted, dropped ones included
   * - 4
     - a bubble is taken for a commit record
   * - 5
     - a block issues with an L0 hit
   * - 6
     - a commit record, redirect or hint is dropped
   * - 7
     - issue is stopped because the queue has no room

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - commit write and prediction read of one bank
     - never in one cycle, because the write takes the bubble cycle. A block
       that issues before the bubble reads the old entry, one that issues
       after it reads the new one.
   * - redirect and commit on the checkpoint read port
     - the redirect first, and the commit one cycle later
   * - queue write and fetch read of one entry
     - the read returns the entry being written (bypass)
   * - debug read and prediction
     - the debug read takes a bubble and reads the row in the empty P1 slot.
       A debug read requested while commit bubbles are pending waits for all
       of them.
   * - table flush and prediction or commit
     - issue stops and ``ex_commit_ready``, ``ex_redirect_ready`` and
       ``dp_hint_ready`` are low until the flush ends. Blocks already issued
       finish. Of their commit records, only those whose C2 comes before
       the flush train (section Table flush).
   * - two commit records writing one row
     - in commit order, the later one wins
   * - counter read and event in one cycle
     - the read returns the count before that cycle's event

Resets alone
------------

A core reset alone, in the middle of traffic, ends every core-domain
operation, empties the queue and the pipeline and starts the start-up flush.
Commits, redirects and hints held by the neighbours are not accepted while the
readies are low. After it, prediction waits for the first redirect, and a
commit or hint naming an entry is dropped and counted because the queue is
empty. ``CTRL`` and ``DEBUG_DATA`` keep their values. The refill pipeline is
not affected.

Each reset reaches the other domain through a reset synchronizer there and a
further two-stage synchronizer, because that domain reads it as data. The AHB
subordinate sees ``core_rst_n`` low from the second or third ``fabric_clk``
edge after it falls, and high from the fourth or fifth edge after it rises.
The core domain sees ``fabric_rst_n`` low from the second to the fourth
``core_clk`` edge after it falls, and high from the fourth to the sixth edge
after it rises. The first count of each range holds when the change reaches
the first synchronizer flop well before an edge, as in a simulation of the
RTL. The later counts allow for the crossing wire (up to 1.111 ns) and for a
first flop that settles late.

An access that needs the core domain, was sampled before the subordinate sees
the core reset and is still waiting for the answer starts its ERROR response
in the cycle after the first one in which the subordinate sees the reset. One
sampled while the subordinate sees the core reset keeps ``ahb_hreadyout`` low
for four cycles. It is carried out if the subordinate sees the release by the
fourth cycle, and otherwise its ERROR response starts in the fifth.

A fabric reset alone resets ``CTRL`` and the AHB subordinate. While
``fabric_rst_n`` is low the manager drives IDLE, as AHB-Lite requires, and the
subordinate returns ``ahb_hreadyout`` high from the first ``fabric_clk`` edge of
the reset and ``ahb_hresp`` low. Its internal reset is released through a
two-stage synchronizer, two ``fabric_clk`` edges after ``fabric_rst_n`` rises,
and a transfer presented in those two cycles is held with ``ahb_hreadyout`` low
and carried out once the subordinate is out of reset. A transfer presented
while ``fabric_rst_n`` is low, against the protocol, takes one wait state and
then completes with OKAY and no effect. At the edge after the core domain first
sees the reset, it abandons any operation that the AHB side requested and
clears its half of the handshake. The enables return to their reset value
0x1F no later than that edge, and can do so earlier through the ``CTRL``
synchronizers, because ``CTRL`` itself returns to 0x1F at the first
``fabric_clk`` edge of the reset. In a simulation of the RTL they return at
that edge or one edge before it. A table flush already running completes. Prediction and the queue continue.

In the first cycle after either reset ends, every port behaves as stated
above: the AHB subordinate takes a transfer in the first cycle after
``fabric_rst_n`` is released (its data phase waits as described), and the
core ports accept transfers from the cycle in which their readies rise. An
access that needs the core domain and is presented in the first fabric cycle
after ``core_rst_n`` rises is carried out, a ``FLUSH`` or ``DEBUG_READ`` once
the start-up flush has ended.
