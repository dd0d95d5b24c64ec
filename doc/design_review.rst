Ravenna-BPU design review
=========================

The architecture in the specification was reviewed before design work against
the block's requirements. Each finding below was shown with a concrete failing
case worked through the design, and the architecture now carries the fix. The
last column says which test or run covers the finding and what it gave. Bench
results are from sign-off's bench check of run r19 (commit 2d90917), where all
twelve runs pass for A0, and for B0 at commit 42ba710.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 24 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A block without a branch gets no commit record and never frees its
       queue entry. After 33 blocks of straight-line code (1,056 bytes) the
       queue is full, P0 stops, fetch drains and the core hangs.
     - high
     - Every block gets a record at its end, merged with its last branch
       where it has one and of type none otherwise. Entries are freed in
       order by a retire pointer.
     - ``test=queue``: 40 branch-free blocks then a branch, with progress
       checked, and a random mix with branch-free blocks that must leave the
       queue empty when drained. Passes.
   * - R2
     - Commit and redirect carry no block address. The only copy is in the
       payload, whose one read port serves fetch every cycle, so no BTB row,
       tag or indirect index can be formed at commit and a mispredicted call
       cannot push its return address.
     - high
     - Commit and redirect records carry the branch address VA[47:2].
     - ``test=directed``: a cold BTB miss on a taken jump, then a hit on the
       next pass, every table write read back over AHB and compared with the
       model's bank, row and word, and a mispredicted call whose return
       predicts right from its second pass. Passes.
   * - R3
     - The provider's target is kept nowhere, and the 256x64 macro has no
       write mask. A confident provider that mispredicts once loses its
       target, and in B0 neither the useful bit nor the new counter can be
       trained when the alternate was chosen. Adding the target in B0 would
       cost 1,472 flops.
     - high
     - The commit record carries the predicted target, and the queue
       metadata keeps the target that was not chosen with a chosen bit, so
       both targets are known at commit in A0 and B0.
     - ``test=directed``: an indirect site trained on X and resolved once to
       Y predicts X in each of the next three predictions. Passes. B0's
       ``test=directed`` requires the alternate to be chosen over a weak
       provider that is right and over one that is wrong, and the counter to
       move both ways, with the predictions checked against the model. It
       passes in seeds 8 and 4 in B0's sign-off of run r19, which also signed
       off the B0 ECO.
   * - R4
     - A return-stack checkpoint of pointers alone loses a live entry when a
       squashed path pops and then pushes (a return then a call on the wrong
       path, or under an override), and the correct-path return mispredicts.
     - medium
     - The return stack is linked, and the checkpoint holds the top and
       allocation pointers (10 bits).
     - ``test=directed``: wrong-path returns and calls before redirects and
       under overrides, where the return must not mispredict again, and
       random call and return traffic with wrong hints against the model.
       ``test=redirects`` adds redirects in every pipeline state. Both pass.
   * - R5
     - A ``lost_predict_cycles`` bound of 0 that counts the override bubbles
       and redirect restarts allowed by the requirements fails every correct
       design. 20 taken branches in a loop against 16 L0 entries lose about
       60 cycles a pass.
     - medium
     - The count leaves out table-write, debug-read and flush bubbles, the
       three cycles after an override, the fixed restart after a redirect,
       and reset. Every override is held to three bubbles by a separate
       check.
     - ``test=workload``: the sustained workload with more taken branches in
       its loop than L0 entries. It prints ``lost_predict_cycles`` 0 with
       overrides present, and checks that each override discards exactly the
       three younger blocks. Passes.
   * - R6
     - Toggle handshakes lose step when one domain is reset alone. A
       two-cycle core reset during a flush lets the fabric side answer OKAY
       with rows left unflushed. A fabric reset after an odd number of
       accesses makes the core replay a request that was never made, and
       answer the next debug read at once with stale data.
     - high
     - The request and the acknowledge are levels that return to zero
       between accesses, and either reset only returns them to zero. The
       subordinate raises a request only while it sees the acknowledge low
       and ends an access only on an acknowledge seen high, and the core
       domain answers only a request seen high. A pending access ends with
       ERROR and the core abandons its operation. Each side drives a link
       that is low while it is in reset or sees the other's reset. After
       its own reset the core domain takes a request only once it has seen
       the subordinate's link low and then high for four core cycles, and
       the subordinate raises a request only once it has seen the core
       domain's link low and then high.
     - ``test=core_reset``: a two-cycle core reset in mid-flush expects
       ERROR. ``test=fabric_reset``: a fabric reset after an odd number of
       accesses, then a debug read in its first cycle, checked against the
       model, with no unrequested table operation.
       ``make handshake-reset``: core and fabric resets during accesses to
       the subordinate and the register block, with up to 1.111 ns on the
       wire of each reset copy, back-to-back accesses that meet a core reset,
       and fabric resets of 0.3 to 2.5 ns with a 400 MHz core clock.
   * - R7
     - Refill beats in flight or arriving during a core reset are lost, and
       the bus has no ready to resend them.
     - medium
     - The refill pipeline has no reset and keeps its two-cycle latency
       through a core reset.
     - ``test=refill``: a beat every cycle with a 10-cycle core reset
       mid-stream, every beat out two cycles later. Passes. The four-state
       Icarus simulation (``make fourstate``) sees no unknown control output
       after reset. Passes.
   * - R8
     - Without the per-column index registers as a stage of their own, the
       pipeline gives two bubbles and three cycles rather than three and four,
       or needs the hash inside P1, which does not fit.
     - low
     - The hashes are computed in P0 into per-column index registers, and P1
       is the wire to the macros.
     - ``test=workload`` checks that every override costs exactly three
       bubbles. Passes. Placed timing of the P0 hash and P1 paths met at the
       slow corner with ideal clocks (run t2). Sign-off's slack check of run
       r19 on the routed layout meets setup on every path in both modes at
       SS, TT and FF, worst +6.0 ps at SS.
   * - R9
     - The tables hold unknown data at power-up, so the first predictions and
       the four-state check see unknown hits.
     - medium
     - The core reset starts a flush of all 16 table macros (256 cycles)
       before the first prediction.
     - The four-state Icarus simulation, and ``test=core_reset`` checking the
       first prediction after each core reset. Both pass.
   * - R10
     - After a core reset alone, the execution unit and the direction
       predictor can still hold commits, redirects and hints that name
       entries the reset erased.
     - medium
     - Prediction starts at the first redirect after reset, and a commit or
       hint that names an entry not in the queue is dropped and counted.
     - ``test=core_reset``: a core reset alone with commits and hints pending
       at the neighbours. Passes.
   * - R11
     - A commit of a block predicted before a flush rewrites a whole entry
       and makes a flushed entry valid again.
     - low
     - Each queue entry holds a flush epoch bit, and a commit from before the
       last flush writes no table.
     - ``test=ahb``: a flush with blocks in flight, then debug reads that
       show the tables empty. Passes.
   * - R12
     - The kit's only asynchronous-reset flop has no scan version, so the
       reset synchronizers cannot be scan flops.
     - low
     - Synchronizer and reset-synchronizer flops are left out of scan.
     - ``scripts/scan_chains.py`` lists the flops outside scan and fails on
       any other (32 synchronizer flops), and ``scripts/scan_shift.py``
       shifts a pattern through all 16 chains. Both pass on the placed
       netlist of run t2 and on the netlist after the clock tree, hold
       repair and global route of run be1. In run r19 the chain reference
       of the placed database held 10,104 scan flops and the 32 synchronizer
       flops outside scan, and the final netlist shifted every chain at
       those lengths. B0's final netlist of run r19 passed both.
   * - R13
     - Channel rows narrower than 14 um get no taps, and the index registers
       in the channels rely on them.
     - low
     - Macro halos are at most 2 um on the channel side, which leaves 14 um
       of rows in an 18 um channel.
     - ``scripts/check_floorplan.py`` checks halos and channel row widths
       and passes on the placed database (rows of 14.6 um). Sign-off's tap
       rule passed in the early run on the placed database. Its placement
       check on the routed layout passes for A0 and B0 of run r19: the
       placement is legal, and the farthest cell lies 12.42 um from a tap
       against a limit of 30 um.
   * - R14
     - The platform's macro models OR new data into the old word, and the
       register file's model ignores its mask, so a netlist simulation of any
       rewrite is wrong.
     - low
     - The project writes its own models of both macros.
     - Sign-off's gatesim check runs the twelve bench runs, among
       them the rewrite of a queue entry (``test=queue``) and the decrement
       of a confidence (``test=directed``), on the synthesized and the final
       netlist with the project's macro models, each from four initial
       states. All 48 runs of each netlist pass, for A0 and for B0 in run
       r19.
   * - R15
     - Taking the whole 3% IR-drop limit at the block is right only if it is
       the block's share under the core's grid.
     - none
     - No change. The block is one flat level and the requirements give it
       3%.
     - Sign-off's ir check: static drop of 1.30% on VDD and 1.11% on VSS
       against 3% for A0 in run r19, and 1.27% and 1.11% for B0. These are estimates,
       because the SRAM views are typical only and the macro power is the
       plan's figure.
   * - R16
     - The 92-bit fetch entry holds the block's start and next addresses
       only. A block that starts at slot 0 and ends in a taken jump at slot 2
       gives the fetch unit no way to tell that slots 3 to 7 are not to be
       executed.
     - interface decision
     - The end slot travels on its own 3-bit port ``fq_end_slot`` beside
       the entry and is kept in the queue metadata. The requirements fix the
       entry at 92 bits, which two 32x46 register files hold exactly. A wider
       payload would need a sixth macro, while the end slot costs 96 flops in
       the metadata.
     - Every run compares ``fq_end_slot`` with the model in every cycle.
       Passes.
   * - R17
     - A manager that offers a transfer while ``fabric_rst_n`` is low cannot
       be told from one in the first cycle after the release, because the
       subordinate's reset is released through a two-stage synchronizer and
       the raw reset may not be used as data. The interface first promised
       ``ahb_hreadyout`` high for both, which no design can give.
     - low
     - The interface requires IDLE during the reset, as AHB-Lite does, and
       states that a transfer offered against that is held two cycles and
       completes with OKAY and no effect. A transfer in the first cycle
       after the release is carried out.
     - ``test=fabric_reset``: the bus idle through the reset with
       ``ahb_hreadyout`` high and ``ahb_hresp`` low in every reset cycle,
       then a debug read in the first cycle after it. Passes. A transfer
       offered during the reset is not tested.

A second review of the plan gave R18 to R20, and reviews of later changes
gave the rest. Each case was worked through the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 24 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R18
     - A redirect is accepted while an old-path entry waits in the output
       buffer. Inputs and ``fq_valid`` are registered, so the entry is still
       offered in the cycle after the acceptance edge, and a fetch unit that
       execution has already flushed takes it. The corrected entry later
       comes with the same index, and nothing on ``fq_`` tells the two
       apart.
     - high
     - New output ``fq_flush``, high in the cycle in which the old entries
       are gone. Entries presented before it precede the redirect, and an
       entry offered and not taken is withdrawn with it, which the interface
       now states as the only withdrawal.
     - ``test=redirects``: eight redirects with an old-path entry offered,
       taken in the acceptance cycle or withdrawn; the first entry after the
       flush must carry the same index and the restart address. Passes from
       commit 17db89f. Fails when the RTL never raises ``fq_flush`` or keeps
       the entry offered.
   * - R19
     - The first redirect after a core reset alone names, say, entry 7. By
       the redirect rule it would restore checkpoint 7, which the reset does
       not clear, so stale folded histories stand beside an empty path
       buffer and never leave, and the write pointer moves to 8 while the
       retire pointer is at 0, so eight empty entries count as occupied.
     - high
     - Already handled in the RTL: the first redirect restores nothing and
       all queue pointers start at 0. The interface now states it.
     - ``test=core_reset``: a mid-traffic reset, then a start redirect
       naming entry 7 as a taken call; exactly 32 blocks fill the queue from
       index 0, then indirect training is read back through the debug
       port. Passes. Fails on copies of the RTL that restore the stale
       checkpoint, leave a phantom entry or start at the named index.
   * - R20
     - The linked return stack takes a new entry for every call and never
       reuses one before the allocation pointer wraps. With main calling f
       and f calling a leaf g in a loop, the 32nd call of g overwrites f's
       entry at a depth of two, and f's return mispredicts.
     - medium
     - Held bits mark the entries of the committed stack, and the commit
       pipeline keeps the allocation pointer of the last committed record.
       A push takes the first entry after it that is neither held nor in
       flight.
     - ``test=directed``: f calls g 50 times, with and without commits
       lagging 32 blocks behind, and every return is checked; a 28-deep
       chain makes allocation skip held entries and run out of free ones.
       Fails on the RTL before commit 8d24b75, passes after it.
   * - R21
     - The redirect restore moved one cycle later (first block in cycle
       *k* + 3). Two redirects accepted at edges *k* and *k* + 2 meet in
       cycle *k* + 2, and the text said the result was the later one's
       alone. After a reset (top and allocation pointers 0), the first
       redirect names a call that missed the BTB and its restore pushes
       into entry 0. The second names the block before it, a conditional
       branch, and restores pointers 0 and 0. A return predicted from that
       empty stack then reads the first redirect's push, not the reset
       value, on ``fq_entry`` and the next ``dp_req_addr``.
     - medium
     - The interface now says that the two redirects take effect in order:
       the earlier restore completes with its push and path entry, which
       lie outside the later checkpoint's stack and history, and the later
       one then restores its own checkpoint.
     - ``test=redirects``: 16 redirects at *k* + 2 during a restore in seed
       2, checked against the model, which completes the earlier restore.
       ``test=directed``: cold calls and returns restored through the
       delayed path, with a second redirect two cycles after every redirect
       in two of four rounds. Both pass in run r19 for A0 and B0.
   * - R22
     - In the same case the block address register takes the earlier
       restart address at edge *k* + 3 while the issue index takes the
       later redirect's index, so ``dp_req_addr`` and ``dp_req_index``
       disagree in cycles *k* + 3 and *k* + 4. The text gave no value.
     - low
     - The interface names the values shown in those cycles, with
       ``dp_req_valid`` low.
     - ``test=redirects``: ``dp_req_addr`` is checked in the cycles after
       every redirect, the earlier restart address during an overlap.
       Passes.
   * - R23
     - The interface said the checkpoint was held in registers in cycle
       *k* + 1, which by its own edge convention means data in cycle *k*,
       one cycle before the register file can give it.
     - low
     - Reworded: address in cycle *k*, data and branch registered at edge
       *k* + 2, restored state at edge *k* + 3.
     - Documents only.
   * - R24
     - The throughput exemptions said "two cycles after a dropped
       redirect", which also excuses cycle *k*. A dropped redirect discards
       nothing, so a design that wrongly stalls in cycle *k* would not be
       counted.
     - low
     - The exemptions name cycles *k* + 1 and *k* + 2, or *k* + 1 alone
       after a dropped redirect.
     - ``test=redirects``: a block must issue in cycle *k* + 3, or *k* + 2
       after a dropped redirect, when nothing else stops issue; 182
       restarts and 166 dropped redirects in seed 2. Passes.
   * - R25
     - The B0 counter table took the allocation check in C2, and the
       interface gave no cycle for it. A block-end record for index 5 with
       ``R`` = 5 and ``I`` = 12 in its C1 sees ``R`` = 6 in C2, so judged
       there it would be dropped, and no indirect record would train.
     - medium
     - The interface judges the index in C1 against that cycle's ``R`` and
       ``I``, as the RTL does, and C2 uses the registered result. A dropped
       record's event 6 happens in the cycle after its C1.
     - Documents only.
   * - R26
     - A flush's first cycle was tied to nothing at the ports, so which
       records step the B0 counter, which outlives the flush, could not be
       predicted. The interface said that commits of blocks predicted
       before the flush write no table, while records whose C2 comes before
       the flush do write.
     - medium
     - The first cycle *s* is the first with ``dp_hint_ready`` low. Records
       whose C2 is before *s* train and step, and the others of blocks
       issued before *s* do neither. Both documents give this rule.
     - Documents only.
   * - R27
     - The Pipeline table placed the indirect select in P3, and the B0
       section had the counter read in P2.
     - low
     - The select is in P2 and ends at the compare registers, as in the
       RTL. Both sections now say so.
     - Documents only.
   * - R28
     - The C3 step of the B0 counter is not tested.
     - medium
     - A B0 directed case for the C3 step.
     - B0 bench, ``test=directed`` (and ``+test=counter_timing`` alone):
       the count is taken to 7 and moved between 7 and 8 every other cycle
       while a weak-provider loop issues between the bubbles; at least 8
       predictions must differ from a C2 step. B0's sign-off bench of run
       r19 found 17 and 32 such predictions in seeds 8 and 4 and passes. A copy
       stepping in C2 fails. A step one cycle late (C4) cannot be seen at
       the ports, because no block issues in the cycle after C1, and is
       not caught.
   * - R29
     - The integration notes put four B0 counter flops in scan chain 4,
       from the earlier patch. The C3 step adds seven flops.
     - low
     - The notes are corrected after the next B0 run.
     - Run r19: B0's chain reference, written from its final database, puts
       the seven new flops in chain 4, which grows from 664 to 671 flops, and
       B0's scan shift passes at those lengths. The integration notes,
       section Scan, give these figures.
   * - R30
     - "Nearest clock leaf" allows a gated leaf for the new flops. The L0
       entries, return stack, history and event counters are clock gated,
       and a flop on their leaf would lose steps.
     - low
     - The specification names the nearest ungated ``core_clk`` leaf.
     - The ECO script looks for leaves only on the nets that ``core_clk``
       reaches through buffers, so it cannot choose a leaf behind any of the
       88 clock gates. In run r19 it put the seven flops on six leaves, and
       B0's final database of that run shows each of them driven from the
       ``core_clk`` port through buffers alone. No check repeats this for a
       later ECO.
   * - R31
     - A0 cell counts and utilization appeared twice with different
       figures (49,881 and 52,695 synthesized cells, 48.7% and 50.5%
       utilization).
     - low
     - Each figure is given once in section Size of the specification,
       with the run that measured it.
     - Documents only. Section Size gives the figures of runs r15 to r19,
       the last 53,272 synthesized cells, 59,621 cells and 50.8% utilization
       at the end.

Recomputed without finding a fault: the macro area (11,747 um2) and the
outline of about 270 x 135 um at 48%, the row, channel, strip and queue
widths, pin escape at the channel mouths (278 nets against 375 M5 and 281 M7
tracks in 18 um), the pin counts of each edge, the boundary slack after each
port budget (466 ps on the ``ex_`` inputs, about 620 ps on ``fq_ready``),
the SRAM stage (836 ps after uncertainty), the refill stages, the cell
estimate, the path-history depth (128 + 36 of 256 entries), the queue credits
and the redirect's priority on the checkpoint read port.

Not shown by reading: the P3 override path and the one-cycle next-block loop
at the slow corner. Sign-off's slack check of run r19 meets setup on every
path at SS, these two among them.
