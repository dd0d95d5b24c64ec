Ravenna-BPU design review
=========================

The architecture in the specification was reviewed before design work against
the block's requirements. Each finding below was shown with a concrete failing
case worked through the design, and the architecture now carries the fix. The
last column says which test or run covers the finding and whether it exists
yet. The table is updated as the tests are written.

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
       queue empty when drained. Not yet written.
   * - R2
     - Commit and redirect carry no block address. The only copy is in the
       payload, whose one read port serves fetch every cycle, so no BTB row,
       tag or indirect index can be formed at commit and a mispredicted call
       cannot push its return address.
     - high
     - Commit and redirect records carry the branch address VA[47:2].
     - ``test=review``: a cold BTB miss on a taken branch, then a hit on the
       second pass, with the model checking bank, row, way and tag of every
       table write. ``test=redirects``: a mispredicted call followed by its
       return. Both not yet written.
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
     - ``test=review``: a site trained to confidence 2 on X, resolved once to
       Y, then X, must predict X the third time, and on the B0 RTL the
       alternate is chosen with the provider right and with it wrong. The B0
       ECO run reports the cells added. Not yet written.
   * - R4
     - A return-stack checkpoint of pointers alone loses a live entry when a
       squashed path pops and then pushes (a return then a call on the wrong
       path, or under an override), and the correct-path return mispredicts.
     - medium
     - The return stack is linked, and the checkpoint holds the top and
       allocation pointers (10 bits).
     - ``test=redirects``: a wrong-path return then call before the
       redirect, the same under an override, and random call and return
       traffic with injected mispredicts against the model. Not yet written.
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
       its loop than L0 entries, where N is 0 while the override count is
       not. Not yet written.
   * - R6
     - Toggle handshakes lose step when one domain is reset alone. A
       two-cycle core reset during a flush lets the fabric side answer OKAY
       with rows left unflushed. A fabric reset after an odd number of
       accesses makes the core replay a request that was never made, and
       answer the next debug read at once with stale data.
     - high
     - Each domain's reset, synchronized into the other, clears both halves
       of every handshake. A pending access ends with ERROR and the core
       abandons its operation.
     - ``test=core_reset``: a two-cycle core reset in mid-flush expects
       ERROR. ``test=fabric_reset``: a fabric reset after an odd number of
       accesses, then a debug read in its first cycle, checked against the
       model, with no unrequested table operation. Both not yet written.
   * - R7
     - Refill beats in flight or arriving during a core reset are lost, and
       the bus has no ready to resend them.
     - medium
     - The refill pipeline has no reset and keeps its two-cycle latency
       through a core reset.
     - ``test=refill``: a beat every cycle with a 10-cycle core reset
       mid-stream, every beat out two cycles later. The four-state Icarus
       simulation. Both not yet written.
   * - R8
     - Without the per-column index registers as a stage of their own, the
       pipeline gives two bubbles and three cycles rather than three and four,
       or needs the hash inside P1, which does not fit.
     - low
     - The hashes are computed in P0 into per-column index registers, and P1
       is the wire to the macros.
     - ``test=workload`` checks that every override costs exactly three
       bubbles (not yet written). Signoff's timing checks cover the P0 hash
       and P1 paths (installed, not yet run, no layout yet).
   * - R9
     - The tables hold unknown data at power-up, so the first predictions and
       the four-state check see unknown hits.
     - medium
     - The core reset starts a flush of all 16 table macros (256 cycles)
       before the first prediction.
     - The four-state Icarus simulation, and ``test=core_reset`` checking the
       first prediction after each core reset. Both not yet written.
   * - R10
     - After a core reset alone, the execution unit and the direction
       predictor can still hold commits, redirects and hints that name
       entries the reset erased.
     - medium
     - Prediction starts at the first redirect after reset, and a commit or
       hint that names an entry not in the queue is dropped and counted.
     - ``test=core_reset``: a core reset alone with commits and hints pending
       at the neighbours. Not yet written.
   * - R11
     - A commit of a block predicted before a flush rewrites a whole entry
       and makes a flushed entry valid again.
     - low
     - Each queue entry holds a flush epoch bit, and a commit from before the
       last flush writes no table.
     - ``test=ahb``: a flush with blocks in flight, then debug reads that
       show the tables empty. Not yet written.
   * - R12
     - The kit's only asynchronous-reset flop has no scan version, so the
       reset synchronizers cannot be scan flops.
     - low
     - Synchronizer and reset-synchronizer flops are left out of scan.
     - ``scripts/check_floorplan.py`` lists the flops outside scan and fails
       on any other, and the scan shift simulation passes every chain. Both
       not yet written.
   * - R13
     - Channel rows narrower than 14 um get no taps, and the index registers
       in the channels rely on them.
     - low
     - Macro halos are at most 2 um on the channel side, which leaves 14 um
       of rows in an 18 um channel.
     - Signoff's placement check for taps (installed, not yet run, no layout
       yet). ``scripts/check_floorplan.py`` checks halos and channel widths
       (not yet written).
   * - R14
     - The platform's macro models OR new data into the old word, and the
       register file's model ignores its mask, so a netlist simulation of any
       rewrite is wrong.
     - low
     - The project writes its own models of both macros.
     - Gate-level runs of signoff's gatesim check, with the bench rewriting a
       queue entry (``test=queue``) and decrementing a confidence
       (``test=review``). Check installed, bench runs not yet written.
   * - R15
     - Taking the whole 3% IR-drop limit at the block is right only if it is
       the block's share under the core's grid.
     - none
     - No change. The block is one flat level and the requirements give it
       3%.
     - Signoff's ir check (installed, not yet run, no layout yet).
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
     - ``test=queue`` checks ``fq_end_slot`` with every entry read, and
       ``test=workload`` with every block. Not yet written.

Recomputed without finding a fault: the macro area (11,747 um2) and the
outline of about 270 x 135 um at 48%, the row, channel, strip and queue
widths, pin escape at the channel mouths (278 nets against 375 M5 and 281 M7
tracks in 18 um), the pin counts of each edge, the boundary slack after each
port budget (466 ps on the ``ex_`` inputs, about 620 ps on ``fq_ready``),
the SRAM stage (836 ps after uncertainty), the refill stages, the cell
estimate, the path-history depth (128 + 36 of 256 entries), the queue credits
and the redirect's priority on the checkpoint read port.

Not shown by reading: the P3 override path and the one-cycle next-block loop
at the slow corner. The first synthesis times them before any other path.
