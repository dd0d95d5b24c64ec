Ravenna-BPU specification
=========================

Overview
--------

The block ``bpu`` is the branch target and indirect-target prediction unit of
the server core. It predicts one fetch block of 32 bytes (up to eight
instructions) per cycle, ahead of the instruction cache, and writes each
prediction into a 32-entry fetch target queue that the fetch unit reads. The
queue keeps filling while the instruction cache misses, so prediction runs
ahead of fetch and its bubbles are hidden while fetch lags.

Each block is predicted twice. In its first cycle a 16-entry L0 target buffer
in flops gives the next block address, and three cycles later the main BTB
(2,048 entries, 4-way), the direction predictor's hints, a 32-entry return
stack and four tagged indirect tables give the final prediction, which
overrides the first where they differ. The execution unit sends a redirect
after each mispredict and commit records in program order, from which the
commit pipeline trains the tables. An AHB-Lite subordinate on the fabric clock
holds the enables, the table flush, debug table reads and eight event
counters. The 289-bit refill bus from the L2 to the instruction cache passes
through the block with a fixed latency of two cycles.

The block is hardened as one flat level in ASAP7 at 900 MHz, with 21 SRAM
macros and the cells counted in section Size. What is seen at the ports and
registers, cycle by cycle, is given in the interface manual. The sections
Prediction to Training below are normative for the RTL and the reference
model.

The RTL is frozen at commit 8d24b75, and the outline with it (section
Floorplan). A later change to rtl/ needs a reason from a report, a review or
a failing test, named in its commit message. The B0 stepping changes the RTL
only through the patch in eco/. Changes made since the freeze: the
return-stack read described at the end of section Return stack, which took the
L0 lookup out of the worst setup path of run a0; the redirect's restore from a
registered checkpoint, from the worst setup path of run r7; the mends of
three faults seen at the ports, in the redirect's rollback pointer, in the
reset copies that each domain reads as data (section Clock-domain crossings),
and in ``ahb_hreadyout`` during the fabric reset; and the AHB handshake's
return to zero with the links of both sides (section Clock-domain crossings),
from simulations in which an access to the core domain ended OKAY without
having been carried out.

Pipeline
--------

Prediction takes four stages on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - stage
     - work
     - ends in
   * - P0
     - block address register ``pc``, L0 lookup, return-stack top,
       next-block mux (redirect, override, L0 target, return, sequential),
       issue credit, BTB and indirect index and tag hashes from ``pc`` and the
       folded histories
     - ``pc``, one copy of the index registers for each macro column
   * - P1
     - index registers drive the macro pins across the floorplan
     - macro input latch
   * - P2
     - macro read, tag compare for each BTB way and each indirect table,
       provider and alternate indirect select, each way's target as if it
       ended the block and its compare with the P0 guess, return-stack read
       of the block's top entry
     - compare registers
   * - P3
     - first taken branch over the four ways with the direction hint,
       return-stack target, final prediction, compare with the P0 guess,
       override
     - queue write, ``pc``

The next-block loop is P0 alone. The block address, the L0 partial-tag compare
and the one-hot target mux close in one cycle, so an L0 hit gives the next
block with no bubble. The hashes are computed in P0 as well, because P1 has
time only for the wire from the per-column index registers to the sixteen
large macros.

When the P3 prediction differs from the P0 guess, the override steers the
next-block mux in the same cycle and the blocks in P0, P1 and P2 are squashed.
A taken branch that misses the L0 buffer therefore costs three bubbles, and the
override of a block reaches the mux four cycles after its address entered
``pc``. The indirect select is made in P2 behind the tag compares, and only
its result for each way enters P3 through the compare registers. The P3 chain
(way select with the hint, final target, compare, override, next-block mux
and history repair) is the first path to be timed after synthesis.

Speculative state is updated in P0 with the guess and repaired in P3. Each
block carries the path history head, the four folded histories and the
return-stack pointers as they were before it, and an override restores them
and applies the P3 prediction. The path history only appends, so the entries
written by squashed blocks lie above the restored head. The oldest checkpoint
needs 128 entries behind the head, and at most 36 blocks (32 in the queue and
4 in the pipeline) lie ahead of it, which 256 entries cover. The return stack
is linked, so a squashed pop and push never overwrite a live entry, and
restoring its two pointers restores the stack. Committed calls and returns
mark which entries the committed stack holds, so that freed entries are used
again (section Return stack).

P0 issues a block only when the queue has a free entry for it and for every
block in P1 to P3. Queue indices are assigned at issue, in order, and an
override or redirect sets the next index back to the entry after the surviving
block. The exact issue rule is in the interface manual, section Block request
and issue.

Commit
~~~~~~

A commit record goes through three stages.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - stage
     - work
   * - C1
     - read the block's queue metadata, present the checkpoint read address,
       ask P0 for a bubble when the record is of an indirect type or a
       mispredicted taken branch, and advance the
       retire pointer on an allocated block-end record
   * - C2
     - recompute the indirect indices and tags from the branch address and
       the checkpointed folds, and form every table write of the branch as
       whole 64-bit words
   * - C3
     - drive the writes to the macro ports in the cycle that P1 leaves empty

All writes of one branch go to different macros in one cycle. The checkpoint
read port serves a redirect ahead of a commit, which then waits one cycle.

Redirect
~~~~~~~~

A redirect names the block that holds the mispredicted branch. It reads that
block's checkpoint, applies the resolved branch to the history and the return
stack (a mispredicted call pushes the address after it), sets the queue's
write side back to the entry after that block, squashes P0 to P3 and restarts
at the resolved target (after the branch when it is not taken). For a
redirect accepted at edge *k*:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - event
   * - *k*
     - blocks in P0 to P3 are discarded, the checkpoint read address is
       presented and ``ex_redirect_ready`` is low
   * - *k* + 1
     - the checkpoint read data and the resolved branch are registered, the
       issue index holds the named index plus one, and no block issues
   * - *k* + 2
     - the history and the return stack are restored from those registers and
       the resolved branch applied, and no block issues
   * - *k* + 3
     - ``pc`` holds the restart address and the first block issues
   * - *k* + 7
     - the first block's outcome appears on ``dp_out``

The checkpoint is registered before the restore because the return stack's
restore reads two entries in a chain (the top, then the entry below it for a
return), and that chain does not fit in the cycle at SS behind the register
file's read.

Units and memories
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 24 12 42

   * - function
     - storage
     - count
     - organisation
   * - main BTB
     - ``fakeram_256x64`` (1RW)
     - 8
     - 2,048 entries in 4 ways by 2 set banks of 256 rows
   * - indirect tables T1 to T4
     - ``fakeram_256x64`` (1RW)
     - 8
     - 512 entries each in 2 banks, history lengths 8, 20, 48 and 128
   * - queue payload
     - ``fakeregfile_32x46`` (1R1W)
     - 2
     - the 92-bit entry that the fetch unit reads
   * - queue checkpoint
     - ``fakeregfile_32x46`` (1R1W)
     - 3
     - the speculative state before each block, 110 of 138 bits used
   * - L0 target buffer
     - flops
     - 16 entries
     - fully associative, 69 bits an entry (valid, tag, slot, type, target)
   * - return stack
     - flops
     - 32 entries
     - linked, 46-bit address and 5-bit link, pointers ``T`` and ``A``,
       held bits ``K`` and pointer ``AR``
   * - path history
     - flops
     - 256 entries
     - circular, 2 bits an entry, head ``H`` and eight folds
   * - queue metadata
     - flops
     - 32 entries
     - 81 bits an entry, what training needs beyond the record and the
       macros
   * - queue output buffer
     - flops
     - 2 entries
     - entry, end slot and index presented to the fetch unit

The table formats are given in section Tables. Every macro sits behind a
wrapper (``sram_256x64``, ``regfile_32x46``). The platform's simulation models
OR new data into the old word, and the register file's model ignores its write
mask, so the project uses its own models of both macros. The register files
are read one cycle after the address, so the queue's read side keeps a
two-entry output buffer, and a write and a read of one entry in the same cycle
are bypassed in logic.

The fakeram Liberty is characterized at the typical corner only, so every SRAM
timing figure is an estimate and carries a 10% derate (a read of 218 ps
becomes 240 ps).

The tables hold unknown data at power-up. The core reset therefore starts a
flush that writes zero into every row of the 16 table macros, all in parallel,
in 256 cycles, before the first prediction.

The L0 buffer moves the cell count more than any other unit. Its size is the
parameter ``L0_ENTRIES``, 16 by default, and any value from 12 to 20 is
accepted after the first synthesis.

Queue entry
~~~~~~~~~~~

The payload holds ``{start_pc, next_pc}``, one 46-bit address in each register
file. ``fq_entry`` presents it as ``start_pc`` in bits 91:46 and ``next_pc`` in
bits 45:0. The end slot of the block is not part of the payload. It is kept in
the queue metadata and presented on ``fq_end_slot`` with the entry.

Checkpoint
~~~~~~~~~~

A checkpoint holds ``H`` (8 bits), the four index folds and four tag folds
(92 bits), the return-stack pointers ``T`` and ``A`` (5 bits each), and the
four path entries that leave the folds at the next append, ``o1`` to ``o4``
(2 bits each), 118 bits in all. They are packed in that order from bit 0 of
checkpoint 0 upward across the three register files, and the top 20 bits of
checkpoint 2 are written as zero. The outgoing entries let a redirect repair
the folds without a second read of the path history buffer. They are exact,
because at most 37 entries are appended after a checkpoint is taken while 128
lie behind its head.

Queue metadata
~~~~~~~~~~~~~~

The metadata is written when the block leaves P3 and read by its commit
records in C1.

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - field
     - bits
     - use
   * - end slot
     - 3
     - ``fq_end_slot``, and whether a record's branch ended the block
   * - ending type
     - 3
     - type of the predicted taken branch, 0 when not taken
   * - BTB ways valid with the block's tag
     - 4
     - way choice for a BTB write
   * - slot of each BTB way
     - 12
     - way choice for a BTB write
   * - indirect hit vector
     - 4
     - provider (longest hit) and alternate (next shorter hit)
   * - useful bit of each indirect entry read
     - 4
     - table choice for an allocation
   * - provider confidence and useful bit
     - 3
     - provider rewrite
   * - target not chosen by the indirect select
     - 46
     - with ``pred_target``, both the provider's and the alternate's target
   * - chosen bit
     - 1
     - whether the provider or the alternate was chosen
   * - predicted after the last flush
     - 1
     - cleared for every entry and every block in flight when a flush starts,
       so that their records write no table

Throughput
----------

With the queue not full, one block issues per cycle, less the cycles that
table writes, debug reads, redirects and flushes take. Each commit record of
an indirect type or of a mispredicted taken branch takes one cycle, and so
does each debug read. An override does not stop issue, but the three blocks
issued after the overriding block are discarded. The queue hides these losses
from the fetch unit while fetch lags prediction.

The testbench counts ``lost_predict_cycles``, the cycles lost for any other
reason, and the bound is 0. It checks separately that every override costs
exactly three bubbles. The counting rule is given in the interface manual,
section Throughput.

Prediction
----------

Each block is predicted twice. P0 guesses from the L0 buffer alone, and P3
predicts from the main BTB, the direction hint, the return stack and the
indirect tables. Both use the speculative state as it was before the block
(the path history head, the folded histories and the return-stack pointers).

A BTB way *hits* when its entry at the block's set is valid, its tag equals
the block's BTB tag, and its slot is not below the block's start slot. A hit
is *taken* when its type is 2 to 6, or when it is conditional and either the
block has a hint whose bit for that slot is set, or the block has no hint. The
block ends at the taken hit with the lowest slot. When two ways
hold that slot the lowest way wins. With no taken hit the block is not taken,
its end slot is 7 and its next address is ``{B + 1, 3'b000}``.

The next address of a taken block follows the type of its ending branch.

.. list-table::
   :header-rows: 1

   * - type
     - next address
     - speculative update
   * - conditional, jump
     - BTB target
     - path history append
   * - call
     - BTB target
     - path history append, push ``{B, end slot} + 1``
   * - return
     - top of the return stack (BTB target when the return stack is
       disabled)
     - path history append, pop
   * - indirect jump
     - indirect prediction
     - path history append
   * - indirect call
     - indirect prediction
     - path history append, push ``{B, end slot} + 1``

The indirect prediction comes from the *provider*, the longest-history table
that hits, and the *alternate*, the next shorter table that hits, or the BTB
target when none does. With no provider the BTB target is used. Otherwise the
alternate is used when the provider's confidence is 0 and its useful bit is
clear, and the provider in every other case.

The P0 guess is the L0 buffer's. An L0 entry hits when it is valid, its tag
equals the block's L0 tag, and its slot is not below the block's start slot.
The lowest-numbered hitting entry gives a taken branch with its slot, type and
target, and a return takes the top of the return stack as its target in
place of the stored one (when the return stack is enabled). A miss guesses no
taken branch. The guess updates the speculative state as in the table above.

P3 compares its prediction with the guess (taken, end slot, type and next
address). When they differ the block overrides: the speculative state is set
to the block's checkpointed state with the P3 prediction applied, the L0
buffer is trained, and the younger blocks are squashed. The guess of the block
in P0 in the override cycle is squashed with it and leaves no trace in the
speculative state.

Tables
------

Hashes
~~~~~~

``B`` is the 43-bit block address. ``F1`` to ``F4`` are the 9-bit index folds
and ``G1`` to ``G4`` the 14-bit tag folds of the four indirect tables.

.. list-table::
   :header-rows: 1

   * - value
     - formula
   * - BTB bank, row
     - ``B[0]``, ``B[8:1]``
   * - BTB tag (11 bits)
     - ``B[19:9] ^ B[30:20] ^ B[41:31] ^ {10'b0, B[42]}``
   * - indirect index of table *i* (9 bits)
     - ``B[8:0] ^ B[17:9] ^ Fi``, bank bit 0, row bits 8:1
   * - indirect tag of table *i* (14 bits)
     - ``B[13:0] ^ B[27:14] ^ Gi``
   * - L0 tag (16 bits)
     - ``B[15:0] ^ B[31:16] ^ {5'b0, B[42:32]}``
   * - path history entry (2 bits)
     - ``branch[1:0] ^ branch[3:2] ^ target[2:1]``, where ``branch`` and
       ``target`` are the ``pc`` of the taken branch and of its target

Entry formats
~~~~~~~~~~~~~

Every table macro word is 64 bits and is written whole.

.. list-table::
   :header-rows: 1

   * - table
     - bits
   * - BTB
     - ``[63]`` valid, ``[62:52]`` tag, ``[51:49]`` slot, ``[48:46]`` type,
       ``[45:0]`` target
   * - indirect
     - ``[63]`` valid, ``[62:49]`` tag, ``[48:47]`` confidence, ``[46]``
       useful, ``[45:0]`` target

A flush writes zero into every word. The L0 buffer has ``L0_ENTRIES`` entries
(16) of valid, 16-bit tag, slot, type and 46-bit target, in flops.

Enables
~~~~~~~

With ``CTRL`` bit 0 low the L0 buffer never hits and is not trained. With
bit 1 low no BTB way hits. With bit 2 low no indirect table hits. With bit 3
low a return takes the BTB target (or the L0 target in P0) and the return
stack is neither pushed nor popped. With bit 4 low commits write no table.
For blocks in flight when an enable changes, which value each of their steps
uses is free.

History
-------

The path history is a circular buffer of 256 two-bit entries with a head
pointer ``H``. Entry age *a* (0 is the newest) is ``buf[H - a]``. A taken
branch appends its entry *e*: ``H`` becomes ``H + 1`` and ``buf[H + 1] = e``.

Table *i* has a history length ``Li`` of 8, 20, 48 and 128 entries. Its folds
are defined directly from the buffer, for a fold of width *W*:

``fold = XOR over a = 0 .. Li-1 of rotl_W(buf[H - a], 2a mod W)``

where ``rotl_W`` rotates a *W*-bit value left and the entry is zero-extended
to *W* bits. When *e* is appended, with ``o = buf[H - Li + 1]`` taken before
the append, the fold becomes

``rotl_W(fold, 2) ^ e ^ rotl_W(o, 2 Li mod W)``

which the RTL computes. A reset clears the buffer, ``H`` and every fold.

Return stack
------------

The return stack is a linked stack of 32 entries, each a 46-bit return
address and a 5-bit link, with a top pointer ``T`` and an allocation pointer
``A``. A push of address *x* into entry *e* = ``A`` writes ``{x, T}`` into
entry *e* and sets ``T`` to *e*. A pop sets ``T`` to the link of entry ``T``.
The top of the stack is the address in entry ``T``.

A pop leaves its entry in place, because a younger block may still be
discarded and restored to a state that reads it. Entries are therefore not
reused in stack order. Each entry has a held bit ``K``, set while the entry
belongs to the committed stack, and the commit pipeline keeps ``AR``, the
allocation pointer of the last committed record. The entries of blocks in
flight then lie from ``AR`` up to ``A``, and no entry outside that range with
a clear held bit is read again. After a push into entry *e*, ``A`` moves to
the first entry in *e* + 1, *e* + 2, and so on modulo 32, up to but not
including ``AR``, whose held bit is clear. The range is every entry but *e* when
``AR`` equals *e*. When the range holds no such entry, ``A`` moves to
*e* + 1, and a live entry may then be overwritten. This needs more than 32
entries between the committed stack and the calls in flight.

At the end of the C2 stage of an accepted, allocated commit record, with the
return stack enabled, and using the ``T`` and ``A`` of the record's
checkpoint (the training enable and the flush epoch do not matter here):

* a call sets ``K`` of entry ``A``,
* a return clears ``K`` of entry ``T``,
* every record sets ``AR`` to ``A``.

While the return stack is disabled, every held bit is clear and ``AR`` keeps
its value. A table flush keeps the held bits and ``AR``, as it keeps the
return stack. A reset clears every entry, every held bit and the pointers
``T``, ``A`` and ``AR``.

A block reads its top entry in P2 and uses it in P3, where the entry must
hold every push made up to the cycle before. An entry is written one cycle
after its push, so that the entry clock gates are enabled from flops, and a
read of an entry with a write pending takes the pending data. A push that the
P0 guess makes in the same cycle into the entry read in P2 is kept only as a
flag beside the read, and P3 then takes the entry from the pending write. The
L0 lookup therefore ends at that flag, and the returned address is compared
with the guess in P3. Such a push needs ``T`` of the block in P2 to equal
``A``, which happens only when entry ``T`` is free, at the bottom of the stack
or after allocation has found no free entry.

Checkpoints
-----------

Each block carries the state before it: ``H``, ``F1`` to ``F4``, ``G1`` to
``G4``, ``T``, ``A`` and the outgoing entries ``o1`` to ``o4``. It is written
into the checkpoint memory at the block's queue index when the block leaves
P3. A redirect restores it, then applies the resolved branch: a taken branch
appends its path entry, a call pushes ``pc + 1`` and a return pops.

L0 training
-----------

When a block overrides and its P3 prediction is taken, the L0 entry that hit
in P0 is written with the block's L0 tag, the P3 slot and type, and the P3
next address as its target.
With no P0 hit, the entry at the L0 replacement pointer is written and the
pointer advances by one, wrapping at ``L0_ENTRIES``. When a block overrides
with a P3 prediction of not taken, the entry that hit in P0 is cleared. The
write happens at the end of the override cycle.

Training
--------

A commit record trains the tables when its index was found allocated in its
C1 (interface manual, section Commit), training is enabled and no table flush
is running in its C2, and its block issued after the last flush started
(interface manual, section Table flush).

BTB
~~~

A record that is mispredicted and taken writes the BTB at the block's set
with ``{1, tag, slot, type, target}`` taken from the record (``slot`` is
``pc[2:0]``, ``target`` the resolved target). The way is the lowest one whose
entry, as read when the block was predicted, was valid with the block's tag
and the record's slot. Without such a way, it is the first way, searching upward
from the BTB replacement pointer and wrapping, whose entry was not valid or
had another tag, and otherwise the way at the pointer. The pointer (2 bits)
advances by one after each write that used this search. The way choice uses
the entries as read when the block was predicted, also while the BTB is
disabled, and the indirect allocation likewise uses the useful bits as read.

Indirect tables
~~~~~~~~~~~~~~~

A record of an indirect type (5 or 6) trains the indirect tables. The
indices and tags are recomputed from the record's ``pc`` and the block's
checkpointed folds. ``R`` is the resolved target.

When the block's prediction used the indirect tables for this branch (its
end slot is the record's slot and its type is indirect) and there was a
provider, the provider's entry is rewritten:

* if the provider's target equals ``R``, its confidence rises by one,
  saturating at 3,
* otherwise, if its confidence is above 0 it falls by one and the target is
  kept, and if it is 0 the target is replaced by ``R``,
* the useful bit is set when the provider's target equals ``R`` and the
  alternate's does not, cleared when the alternate's equals ``R`` and the
  provider's does not, and kept otherwise.

When the record's ``pred_target`` differs from ``R``, one entry is allocated
in a table longer than the provider (in any table when there was no provider
or the tables were not used for this branch): the shortest such table whose
entry, as read when the block was predicted, had its useful bit clear, or
else the shortest such table. The entry is written as ``{1, tag, 0, 0, R}``.
A provider in T4 allocates nothing. The provider's and the allocated entry's
writes go to different tables, in the same cycle.

The provider's and alternate's targets are both known at commit: the record
carries the chosen one as ``pred_target``, and the queue metadata holds the
other.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 22 30

   * - clock
     - ``func``
     - ``shift``
     - uncertainty (setup, hold)
     - domain
   * - ``core_clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - 35 ps, 8 ps
     - everything but the AHB subordinate
   * - ``fabric_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 ps, 8 ps
     - AHB subordinate and its registers

The two clocks are asynchronous. Setup is timed at the SS corner (0.63 V,
100 C), and hold at the SS, TT and FF corners.

The resets ``core_rst_n`` and ``fabric_rst_n`` are active low. Each is
asserted asynchronously and released through a two-stage reset synchronizer in
its own domain. It reaches the other domain through a reset synchronizer there
and a further two-stage synchronizer, because that domain reads it only as
data. Every other flop with a reset is reset synchronously, so that every one
of them can be an ASAP7 scan flop (the only asynchronous-reset flop of the kit
has no scan version).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset alone
     - effect
   * - ``core_rst_n``
     - Ends every core-domain operation, empties the queue and the pipeline
       and holds ``fq_valid``, ``dp_req_valid``, ``dp_out_valid`` and every
       ``ex_`` and ``dp_`` ready low. Its release starts the table flush,
       which also clears the L0 buffer, the path history, the folded
       histories and the return stack. Prediction then
       waits for the first redirect, which gives the start address, and a
       commit or hint that names an entry not in the queue is dropped and
       counted. An AHB access that is waiting for the core domain, or that
       needs it while it is in reset, ends with an ERROR response. The reset
       sets the L0 and BTB replacement pointers to 0. ``CTRL`` and
       ``DEBUG_DATA`` keep their values, and the refill pipeline is not
       affected.
   * - ``fabric_rst_n``
     - Resets ``CTRL`` and the AHB subordinate. In the core domain it
       abandons any operation that the AHB side requested and returns the
       handshake's acknowledge to zero. A table flush already running
       completes, the enables return to 0x1F, and prediction and the queue
       continue.

The refill pipeline has no reset. A bus without a ready cannot refuse a beat,
so it keeps its two-cycle latency through a core reset. The cycle-level
behaviour of each reset is given in the interface manual, sections Core domain
start-up and Resets alone.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 48

   * - mode
     - clocks
     - ``scan_en``, ``scan_mode``
     - resets
   * - ``func``
     - 900 MHz and 400 MHz
     - 0, 0
     - through the reset synchronizers
   * - ``shift``
     - both 100 MHz (10 ns)
     - 1, 1
     - reset synchronizers bypassed, the reset ports act directly

Clock-domain crossings
----------------------

Every crossing goes through a synchronizer wrapper.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - signals
     - direction
     - scheme
   * - ``CTRL`` enables (5 bits)
     - fabric to core
     - two-flop synchronizer on each bit. The enables are static and
       independent, so a bit that arrives one cycle after another is harmless.
   * - ``STATUS`` ready bit
     - core to fabric
     - two-flop synchronizer
   * - flush, debug read and event counter requests
     - fabric to core
     - request level on a two-flop synchronizer, in a return-to-zero
       handshake. The subordinate raises it once it sees the acknowledge
       low and drops it once it sees the acknowledge high. The macro, row,
       counter number and write flag are held stable from its rise until
       the acknowledge.
   * - completion, debug data (64 bits) and counter value (32 bits)
     - core to fabric
     - acknowledge level on a two-flop synchronizer. The core domain raises
       it with the data for a request that it sees high while the
       acknowledge is low, and drops it once it sees the request low. The
       data is held stable until the next request.
   * - subordinate's link
     - fabric to core
     - two-flop synchronizer. The link is low while the subordinate is in
       reset or sees the core reset. The core domain takes a request only
       once the link has been high for four core cycles, and after its own
       reset only once it has also seen the link low, because a request
       raised just before the subordinate saw a core reset can arrive after
       a short core reset has ended.
   * - core domain's link
     - core to fabric
     - two-flop synchronizer. The link is low while the core domain is in
       reset or sees the fabric reset, and for four core cycles after. The
       subordinate raises a request only while it sees the link high, and
       after its own reset only once it has also seen the link low, because
       an acknowledge raised just before the core domain saw a fabric reset
       can arrive after a short fabric reset has ended.
   * - ``core_rst_n``
     - into the fabric domain
     - reset synchronizer, then a two-flop synchronizer whose output the
       subordinate reads as data. It clears the request and the
       subordinate's link and ends a pending access with ERROR.
   * - ``fabric_rst_n``
     - into the core domain
     - reset synchronizer, then a two-flop synchronizer whose output the core
       domain reads as data. It clears the acknowledge and the core domain's
       link and abandons the running operation.

Either reset only returns the request and the acknowledge to zero, and a zero
is never taken as a request or an answer. The held data of the handshake is
sampled only after the rise of the request or the acknowledge has passed two
synchronizer flops, so its paths are bounded by a maximum delay of one core
period (1.111 ns) rather than timed as synchronous paths.

Floorplan
---------

::

    north: ahb_, fabric_clk, fabric_rst_n, rf_in_ (over the strip)
   +----+--------------------------------------------+---------+---------+
   |    | T1 >|< T2  T3 >|< T4  w0 >|< w1  w2 >|< w3 |      Q  | rf stage|
   |    |                                            |      Q  | one     |
   |    |   north row: bank 0 of each column         |      Q  |         |
   |    +--------------------------------------------+      Q  | AHB,    |
   | ex_|  commit  indirect  pc, L0, RAS,    BTB       queue Q | sync,   |
   | dp_|          select    path history    select    ctl     | counts, |
   |    +--------------------------------------------+         | fq_ regs|
   |    |   south row: bank 1 of each column         |         |         |
   |    |                                            |         | rf stage|
   |    | T1 >|< T2  T3 >|< T4  w0 >|< w1  w2 >|< w3 |         | two     |
   +----+--------------------------------------------+---------+---------+
    south: scan_, core_clk (middle), rf_out_ (under the strip)
    west: ex_, dp_, core_rst_n                    east: fq_

In the drawing T1 to T4 are the indirect tables, w0 to w3 the BTB ways and Q
the five queue register files. Each ``>|<`` marks a channel, with the pin
edges of the two macros beside it facing each other.

The core is a rectangle of about 2:1 with its long edges north and south. It is
sized at 48% utilization (macros, cells and taps over the core area) from the
first synthesis, and the outline is fixed at RTL freeze. The macros take

   16 x 16.72 um x 42.0 um + 5 x 6.08 um x 16.8 um = 11,236 um2 + 511 um2
   = 11,747 um2.

The plan estimated 5,500 um2 of cells and taps, for a core of
(11,747 + 5,500) / 0.48 = 35,930 um2, about 270 um x 135 um at 2:1. The first
synthesis gave 6,520 um2 of logic, and 7,227 um2 with the scan flops swapped
in, so the floorplan script sizes the core from the synthesized area at
(11,747 + scan-swapped cells + taps) / 0.48. The frozen RTL gives 6,789 um2 of
logic and 7,505 um2 with scan flops, for a core of 283.824 um x 142.560 um (528
placement rows of 0.27 um, a ratio of 1.99) and a die of 288.144 um x
146.880 um, which is the outline fixed at RTL freeze. The columns below add up
to less than that width, and the difference widens the east strip.

Macro rows
~~~~~~~~~~

The 16 large macros stand in two rows, flush with the north and south core
edges, each 42 um tall. A ``fakeram_256x64`` has its 139 signal pins on one
vertical edge, on M4. Each BTB way and each indirect table owns one column,
bank 0 in the north row and bank 1 in the south row, so its compare logic sits
in the middle band between its two macros. Columns face in pairs (MY beside
R0) across a channel of 18 um, and the pairs stand back to back, because the
backs carry no pins. A macro row is therefore

   8 x 16.72 um + 4 x 18 um = 205.76 um

wide. Each channel carries the 2 x 139 = 278 pin nets of its two macros in
each row, the index registers of its two columns and their hold buffers. The
pin nets leave the channel mouth into the band on vertical tracks, and 18 um
holds 375 M5 tracks and 281 M7 tracks. Halos are at most 2 um on the channel
side, which leaves 14 um of rows in each channel, wide enough to receive taps.

The indirect tables stand west, near the commit pipeline, and the BTB east of
the next-block logic. The middle band is 135 - 2 x 42 = 51 um tall and holds,
from west to east, the commit pipeline, the indirect select, the next-block
logic with the L0 buffer, the return stack and the path history, and the BTB
select.

The five queue macros stand in one column of 5 x 16.8 = 84 um from the north
edge, east of BTB way 3, with their pins (152 each, on M4) facing west. A
channel of 16.16 um between them and the back of way 3 holds the queue
control, so the queue takes 6.08 + 16.16 = 22.24 um of the width.

West margin
~~~~~~~~~~~

The west edge carries the 333 ``ex_``, ``dp_`` and ``core_rst_n`` pins, and
every one of them has a port register. The macro rows cover 84 um of the
135 um edge, so the registers of about 207 pins can only stand in the margin
beside them. A scan flop (0.36 um2) with its port buffer and up to four hold
buffers takes 0.67 um2, or 1.34 um2 at half density, so these registers need
207 x 1.34 um2 / 84 um = 3.3 um of width. Their nets run north and south
through the margin to the middle band, about 104 each way, and at half the
M3 and M5 tracks they need 4.3 um. With a 2 um halo on the macros' west side
that is about 10 um, and the margin is 12 um wide, which leaves 2 um for
the clock tree and repair buffers.

East strip
~~~~~~~~~~

The refill pipeline owns a strip at the east end, with stage one at its north
end and stage two at its south end, so its 289 bits cross no macro channel.
Its 289 input pins on the north edge and 289 output pins on the south edge,
placed every second M5 track (96 nm), span 289 x 0.096 um = 27.7 um each, and
the strip is 30 um wide. The strip also holds the AHB subordinate, the
crossings and the event counters in its middle, and the ``fq_`` output
registers at its east side. These are about 1,480 flops and 2,500 other cells
(estimate), about 740 um2, which at half density take 1,480 um2 of the strip's
4,050 um2.

Across the die the widths add up as 12 + 205.76 + 22.24 + 30 = 270 um.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - dimension
     - value
     - set by
   * - core
     - 270 x 135 um
     - 48% utilization at 2:1 (estimate)
   * - macro row
     - 205.76 x 42 um
     - eight macros and four 18 um channels
   * - middle band
     - 51 um tall
     - core height less two macro rows
   * - channel rows
     - 14 um wide
     - 18 um channel less two 2 um halos
   * - west margin
     - 12 um
     - port registers and their nets beside the macro rows
   * - queue column
     - 22.24 um
     - one register-file column and its pin channel
   * - east strip
     - 30 um
     - 289 refill pins every second M5 track

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - edge
     - ports
     - pins
     - layers
   * - west
     - ``ex_``, ``dp_``, ``core_rst_n``, along the whole edge
     - 333
     - M4, M6
   * - east
     - ``fq_``, beside the output registers
     - 103
     - M4, M6
   * - north
     - ``rf_in_`` over the strip, ``ahb_``, ``fabric_clk`` and
       ``fabric_rst_n`` just west of them
     - 377
     - M5
   * - south
     - ``rf_out_`` under the strip, ``scan_``, ``core_clk`` at the middle
     - 324
     - M5

Pins face the logic they serve. Signals are routed on M1 to M7, and M8 and M9
are left to the core's grid. Signals that run along the die use M4 and M6.

Power grid
----------

M1 and M2 rails follow the rows. Vertical M5 and horizontal M6 straps cover
the core and the macros, whose supply pins are M4 stripes. Vertical M7 straps
carry the block's supply pins, where the core's M8 and M9 grid lands. Each
pitch in the table below holds one ``VDD`` and one ``VSS`` strap.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 14 42

   * - layer
     - direction
     - width
     - pitch
     - covers
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - the rows
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
     - the core and the SRAMs
   * - M5
     - vertical
     - 0.12 um
     - 1.08 um
     - the register files
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - the core
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - the core, with one more pair over the register file column

The five register files stand in one column and draw more current for their
area than any other part of the block. At the core's pitch each got one or two
M5 straps for each net, which missed some of its M4 stripes and met the M6
straps in as few as two vias, and the static drop at the middle checkpoint file
came to 6.9%. Their M5 straps therefore stand five times closer and reach
every stripe, and the extra pair of M7 pins over the column takes their current
without a detour along M6. The grid script finds the column from the placed
register files.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 30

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
   * - all macros
     - 21
     -
     - 71.5 mW

The static drop is at most 3% of the supply on each rail, with these macro
figures and the cell power of the sustained workload. The block is one flat
level under the core's grid, and the 3% is its whole share.

Scan and clock gating
---------------------

Every flop is an ASAP7 scan flop except those in the table below. Sixteen
chains are stitched by location and none mixes the two clock domains. The
chains are divided between the domains by their flop counts, which at the
estimate gives the fabric domain one chain.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - flops left out of scan
     - reason
   * - reset synchronizers
     - They need an asynchronous reset, and the kit's only
       asynchronous-reset flop has no scan version. In ``shift`` they are
       bypassed.
   * - synchronizers of the enables, the status bit, the request, the
       acknowledge, the two links and the two reset copies
     - A scan mux between the two stages would take settling time from the
       first stage.

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with ``scan_en``
on the test enable so that gated flops shift. The L0 entries, the return
stack, the path history and the event counters are clock gated.

B0 change
---------

The B0 stepping adds an alternate counter to the indirect select of section
Prediction. A0 ships without it. B0 is made by an ECO script on the routed A0
database, with the floorplan, macros, pins, clock tree and power grid frozen
and at most 200 cells added and 800 moved, and the result is proved
equivalent to the B0 RTL. The RTL and testbench changes are kept as patches in
``eco/``, which make applies to a copy of the A0 sources. This section is
normative for B0, and its select rule replaces the one in section Prediction.

Alternate counter
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 22 48

   * - register
     - bits
     - reset value
     - function
   * - ``alternate_count``
     - 4
     - 8
     - saturating count, which favours the alternate when it is 8 or more
   * - ``weak_provider_c3``
     - 1
     - 0
     - the record in C3 meets the first three conditions of section Training
       below
   * - ``provider_right_c3``
     - 1
     - none
     - the provider's target of the record in C3 equals ``R``
   * - ``alternate_right_c3``
     - 1
     - none
     - the alternate's target of the record in C3 equals ``R``

The block has one counter, in four flops, and three step flops that carry a
record's training condition from its C2 into its C3. The counter's reset
value favours the alternate, as A0 does for a new entry. The counter and
``weak_provider_c3`` are reset by the core reset and by nothing else, so a
table flush, a fabric reset and a write of ``CTRL`` leave them unchanged. The
two compare flops load in every cycle and matter only while
``weak_provider_c3`` is set. None of them is visible at the ports or
registers.

Select
~~~~~~

With no provider the BTB target is used, as in A0. Otherwise the alternate
prediction (the alternate's target, or the BTB target when no shorter table
hits) is used when the provider's confidence is below 2, its useful bit is
clear and the counter favours the alternate. The provider's target is used in
every other case. The A0 rule, which takes the alternate whenever the
provider's confidence is 0 and its useful bit clear, does not apply in B0. The
chosen bit of the queue metadata records the B0 choice.

Training
~~~~~~~~

A commit record moves the counter only when all of the following hold:

* the record trains the tables (section Training) and is of an indirect type,
* the block's prediction used the indirect tables for this branch and there
  was a provider, which are the conditions of the provider's rewrite,
* the provider's confidence was below 2 and its useful bit clear when the
  block was predicted, as the queue metadata holds them,
* the provider's and the alternate's targets differ.

The counter then rises by one, saturating at 15, when the alternate's target
equals the resolved target ``R``, and falls by one, saturating at 0, when the
provider's target equals ``R``. The two targets are taken as for the
provider's rewrite, from ``pred_target`` and the target that the select did
not choose.

The counter moves one cycle after the table writes are formed, so that the
target compares end at flops beside them and not at the counter's adder. For
a record whose C1 is cycle *c*:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - counter
   * - *c* (C1)
     - The record's index is judged allocated or not (interface manual,
       section Commit), and its bubble request stops issue in cycle *c* + 1.
   * - *c* + 1 (C2)
     - The conditions above other than the targets, and the two target
       compares, are loaded into the step flops at the end of the cycle.
       They use the allocation result registered at the end of C1, and the
       training enable and flush state of this cycle, as the table writes
       do.
   * - *c* + 2 (C3)
     - The counter takes its new value at the end of the cycle, from the
       step flops alone.
   * - *c* + 3
     - The select reads the new value.

The select reads the counter in the block's P2 (section Pipeline), two cycles
after the block issues. Blocks that issue in cycle *c* or earlier are
predicted with the old value, and blocks that issue in cycle *c* + 2 or later
with the new one, which is the same split as for the record's table writes
(interface manual, section Table writes and bubbles). No block issues in cycle
*c* + 1. The block that reads the counter in the record's C3 was issued in
cycle *c* and gets the old value, because the counter has no bypass.

Records whose C2 cycles follow one another each move the counter, in order,
one cycle apart. Each step starts from the value that the step before it
left and saturates on its own, so two records that raise the count from 14
leave it at 15.

A table flush leaves the counter as it is. For a flush whose first cycle is
*s* (interface manual, section Table flush), a record whose C2 is before
cycle *s* moves the counter as above, also when its C3 is cycle *s*, although
the flush then clears the rows that the record wrote. A record whose C2 falls
in the flush, or comes after it for a block that issued before cycle *s*,
neither writes the tables nor moves the counter. A write of ``CTRL`` or a
fabric reset in a record's C3 does not cancel its step either. A core reset
clears ``weak_provider_c3`` and sets the counter to 8, so the step of a record
whose C2 or C3 falls in the reset is lost, and the counter leaves the core
reset at 8.

What B0 takes from A0
~~~~~~~~~~~~~~~~~~~~~

B0 adds no metadata. The queue metadata of A0 already holds the provider's
confidence and useful bit, the target that the select did not choose and the
chosen bit, which with ``pred_target`` give both targets at commit.

The step flops take the provider's and the alternate's compare results
unchanged, from nets that A0 keeps by name, and ``weak_provider_c3`` takes an
AND of kept nets and metadata flop outputs, so the ECO joins them and copies
none of the compare logic.

The select term is one three-input gate in the A0 netlist, whose inputs are
the provider's two confidence bits and its useful bit. In B0 the counter's top
bit, a flop output, takes the place of the low confidence bit, so the term
keeps its depth and gains only a wire from the commit pipeline. In the placed
A0 database of run t2 (slow corner, placement parasitics, ideal clocks), the
worst path through the term runs from a T1 macro read to ``target_p3`` with
41.8 ps of slack, an estimate that rests on the typical-only SRAM view. The
low confidence bit reaches the term at 694 ps on that path, far later than a
flop output, so B0 takes none of that slack beyond the load of the new wire.

The counter and its training come to seven flops and 33 gates in the B0
netlist, counted from the new flops back to the A0 nets that they join. A full
resynthesis of the B0 RTL (53,093 cells, make b0-synth at commit 91738c1)
gives 398 cells more than the A0 synthesis of section Size, because the mapper
lays out unchanged logic differently, which is why B0 is made by an ECO and
not by a new synthesis. The A0 flow places no spare cells, so the new cells go
into free sites beside the commit pipeline and the indirect select, which A0's
final utilization leaves, and the seven flops join the nearest ungated
``core_clk`` leaf and the nearest scan chain. A gated leaf (section Scan and
clock gating) stops whenever its own group is idle, and the counter would then
miss steps. New loads of an input port join the net behind the port's buffer,
as every A0 load does. Timing during the ECO uses A0's extracted parasitics,
with placement estimates for the nets that the ECO changes, in one session
that holds each of the FF, SS and TT corners as a mode of its own. Each mode
reads the parasitics before its copy of the functional constraints, because
those refer every port delay to the register nearest the mean clock arrival,
which the wires decide. The resizer
repairs slew and capacitance on the nets that the new cells drive or read,
with the A0 flow's 10% margins, and then setup into the new logic to a margin
of 50 ps. On run r7's B0 database the placement estimate lay 30 to 45 ps over
the extracted slack at the counter flops, which sets that margin. Every A0
cell and every A0 net that no new cell reads is held unchanged by both
repairs, except that A0 cells on a path through the new logic that still
misses the margin may be resized. Such a cell keeps its A0 size where the
larger one does not fit its place, because legalization would move it and the
frozen placement forbids that. Only the new and resized cells are legalized,
with every other cell locked.

The route keeps A0's wires. The nets whose pins changed, and the 183
scan-enable nets, lose their wires and are routed again by the incremental
global route and then the detailed router, every net as a regular net, among
A0's wires. The router itself moves the A0 nets that it must to clear its
markers. The scan-enable nets are routed again because the router stops on
their pins (DRT-1231) when it rips up their A0 wires, and a net that still
stops it loses its wires and the route starts again. A whole-block route, in
which every signal net loses its wires and keeps its guide, stays as the
fallback. It gives every A0 path new wires, so it also puts a delay cell in
front of each A0 data pin under 3 ps of hold in any corner, where setup spares
it.

B0 is signed off with its own configuration, which includes the same limits
and adds the frozen items and its own targets. Those frozen items leave out
the power grid, so every special wire and via of ``VDD`` and ``VSS`` in B0
must equal A0's in layer, shape, box and via, and a check of the project's
own compares them.

Size
----

The table is the plan's estimate by unit. Synthesis is flat, so only totals are
measured. Run r8 (commit 99fc4d6) synthesized 52,695 cells (6,845 um2), with
10,110 flops, 8 asynchronous-reset flops in the reset synchronizers and 88
clock gates. Run r13 (commit bbf0994), the release run, synthesized the same
52,695 cells and ended with 58,707 cells and 50.4% utilization (53,937 cells
and 48.9% after placement). Run r15 (commit c5d00c8, after the mends of three
faults) synthesized 53,647 cells with 10,125 flops (10,097 of them scan flops)
and ended with 60,214 cells and 50.9% utilization (55,304 cells and 49.3% after
placement). Run r16 (commit 5172f5c), whose hold stage gave nine flops of run
r15's layout a slower threshold-voltage flavour, ended with the same 60,214
cells. Run r17 (commit 083160f, after the handshake mend) synthesized 53,272
cells with 10,136 flops (10,104 of them scan flops), placed 54,731 cells at
49.2%, and its layout, carried on from the route repair in run r19, ended with
59,621 cells and 50.8% utilization.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - unit
     - main storage
     - estimate (cells)
   * - next-block logic and L0 (16 entries)
     - 1,100 flops
     - 5,000
   * - BTB control and select
     - index copies, compare registers
     - 5,000
   * - indirect tables, hashes and training
     - compare registers
     - 7,000
   * - path and folded history
     - 600 flops
     - 2,500
   * - return stack
     - 1,650 flops
     - 3,200
   * - queue control, metadata, output buffer
     - 2,400 flops
     - 6,000
   * - commit pipeline
     - 300 flops
     - 3,000
   * - refill pipeline
     - 578 flops
     - 700
   * - AHB subordinate, crossings, 8 event counters
     - 600 flops
     - 3,000
   * - synthesized logic
     -
     - about 35,000
   * - buffers, hold repair, clock tree, ties, spares
     -
     - about 15,000

The queue metadata of section Queue metadata is 81 bits an entry, which adds
about 380 flops to the queue's line. At most 35% of the cells may be SLVT.
