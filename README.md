# Ravenna-BPU

Ravenna-BPU is the branch target and indirect-target prediction unit of a
server core, with its 32-entry fetch target queue. It predicts one 32-byte
fetch block per cycle ahead of the instruction cache from a 16-entry L0 target
buffer, a 2,048-entry 4-way BTB, four tagged indirect tables at history
lengths 8, 20, 48 and 128 branches and a 32-entry linked return stack, trains
the tables from the execution unit's commit records, and passes the 289-bit
refill bus through with a fixed two-cycle latency. An AHB-Lite subordinate on
the fabric clock holds the enables, the table flush, debug table reads and
eight event counters. The block `bpu` is hardened flat in ASAP7 at 900 MHz with
16 fakeram_256x64 and 5 fakeregfile_32x46 macros.

![Routed block](runs/layout.png)

The routed A0 block of run r19 (final database, 288 x 147 um die): macros grey,
cells coloured by unit (queue blue, return stack teal, P3 prediction yellow,
P0 next-block logic red, L0 buffer pink, path history green, indirect tables
magenta, BTB orange, commit purple, refill pipeline dark blue, AHB subordinate
white). The picture is drawn by `scripts/layout_picture.py`, and B0's final
database of the same run is drawn the same way in
[runs/layout-b0.png](runs/layout-b0.png).

## Status

**A0 and B0 of the current RTL are signed off.** The AHB handshake
between the subordinate and the core domain was mended in 8c4cb42 and
083160f: a core reset's cleared acknowledge could reach the subordinate
before its own copy of the reset, and a waiting access then ended OKAY with
an earlier access's data. The request and acknowledge are now levels that
return to zero, and each side waits for the other's link after its own
reset. `make handshake-reset` fails on the RTL before each mend and passes
after them, and the bench's `test=core_reset` times the ERROR of an access
that meets a core reset and checks which ending a debug read that races the
reset must have.

A0 of this RTL was laid out in run r17 from a clean checkout of 083160f
([runs/whole-run-r17.rst](runs/whole-run-r17.rst)), whose sign-off failed
on one register clock pin at 66.1 ps of slew at TT. Run r19
([runs/whole-run-r19.rst](runs/whole-run-r19.rst)) carried run r17's routed
database on from its route repair, with the stage of 762a581, which moved
that pin to a leaf 2.6 um away. Sign-off of run r19's A0 at 2d90917 gave
`SIGNOFF PASS bpu` (28 checks passed), and A0's own checks passed. The
stage inputs of 083160f differ from the current commit's only in comment
lines of `constraints/common.tcl` and in the route repair script, which
ran in run r19. A build of the current commit from a clean checkout (run
r18, [runs/whole-run-r18.rst](runs/whole-run-r18.rst)) was stopped by the
machine in its detailed route and has not been repeated.

The B0 ECO ran on run r19's A0 with the script of 42ba710, whose hold
repair lists the ends of its path search before it queries their setup
slack (a slack query can free the ends, and OpenROAD crashed on the next
one until then). It added 46 cells and moved, resized or removed none, and
the whole-block route was clean after eight passes. B0's sign-off at 42ba710 gave `SIGNOFF PASS
bpu_b0` (29 checks passed), and B0's own checks passed. The release bars
(`signoff run --release`, at 8f0cbed) passed at both levels, with 29 checks
for `bpu` and 30 for `bpu_b0`. No release has been declared for this pair.

**Run r16** ([runs/whole-run-r16.rst](runs/whole-run-r16.rst)) gave
SIGNOFF PASS at both levels, with the release bars passed, for the RTL of
c5d00c8, which has the toggle handshake. Its figures are in its record.
Three faults seen at the ports were mended in that RTL: a redirect
presented in the C1 cycle of the named block's block-end record stopped
prediction for good, a core reset while an AHB access waited could lock the
subordinate, and `ahb_hreadyout` could be low after the first edge of the
power-up reset. Each has a test that fails on the RTL before the mend
(`+test=end_redirect`, `make reset-split`, and the power-up checks of the
bench and of `make fourstate`).

**Release 1.0** is commit 93fd1f6, with the RTL before the mends, signed off
by run r13 ([runs/whole-run-r13.rst](runs/whole-run-r13.rst)). It no longer
describes the design.

## Targets and results

The RTL was frozen at commit 8d24b75, and four changes have been made since,
each with its reason: the return stack's read (7f27dd4, from run a0's worst
setup path), the redirect's restore from a registered checkpoint (d682e1a,
from run r7's worst setup path), which makes the first block after a redirect
issue one cycle later, the mends of the three faults above (c5d00c8), and the
handshake mend (8c4cb42 and 083160f). The table describes the RTL of 083160f,
laid out in run r17 up to its detailed route and carried on in run r19 from
the route repair stage, with A0's sign-off of run r19 at 2d90917 and B0's
at 42ba710. Every slack
that passes through an SRAM rests on the kit's typical-only SRAM views and is
an estimate, and so do power and IR drop.

| target | specification | measured | status |
|---|---|---|---|
| setup at SS, func | met at 900 MHz | run r17: +33.7 ps after placement (ideal clocks), +20.9 ps after the tree, +22.7 ps after global route, +9.1 ps after the detailed route; run r19: +6.0 ps after the route repair; sign-off of run r19 +6.0 ps at SS, +168.3 ps at TT, +228.1 ps at FF | met |
| hold at SS, TT and FF, func and shift | met | run r19 sign-off: +4.1 ps at SS, +3.5 ps at TT, +3.6 ps at FF, in both modes, after the hold stage gave one flop the RVT flavour (-1.4 ps at FF before it) | met |
| setup in shift | met at 100 MHz | run r19: +815.7 ps at SS | met |
| SLVT share of cells | at most 35% | run r19: 7.8% of 59,621 cells in the final database | met |
| global-route overflow in the macro channels | none | run r17: 0 | met |
| detailed route, every macro and boundary pin reached | clean | run r17: the router ended with no marker after eight passes; run r19: the route repair's whole-block route ended with none after eight; sign-off's routing, DRC and LVS checks pass | met |
| static IR drop | at most 3% per rail | run r19: 1.30% on VDD, 1.11% on VSS (an estimate, macro power is the plan's figure) | met |
| clock-pin slew, skew at the port registers | at most 60 ps slew | run r19: worst 50.7 ps at TT (`u_core.u_ras.g_entry[15].stored[22]_reg/CLK`), none of 10,136 register clock pins over, after the route repair moved the pin that read 66.1 ps in run r17; port skew at most 29.7 ps | met |
| slew at every pin | at most 0.32 ns | run r19: no pin over at any corner, worst 0.2941 ns at SS (`_54181_/B1`); the route repair buffered the one net over its 10% bound on the extracted wires (`wire15612`) | met |
| lost prediction cycles in the sustained workload | 0 | 0 (bench at this commit) | met |
| throughput with the queue not full | one block per cycle, less bubble, redirect and flush cycles | 1.000 blocks per eligible cycle in the workload (7,872 in 7,872), write bubbles 2.72% of its cycles, and 414 blocks per 1,000 cycles with fetch stalls (table below) | met |
| placed cells | about 50,000 | run r17: 54,731 after placement (53,272 synthesized); run r19: 59,621 final | near plan |
| utilization | 48% at the floorplan | run r17: 49.2% after placement; run r19: 50.8% final, of a 283.824 x 142.560 um core | met |
| coverage of lines and branches | 90% | run r19 sign-off: 100% of lines, 99.7% of branches | met |
| mutants caught | 26 of 30, 14 of 20 in control | run r19 sign-off: 30 of 30, 19 of 20 in control, the survivor listed below | met |
| B0 change | at most 200 cells added, 800 moved, signed off | run r19: 46 cells added, 0 removed, resized or moved, `SIGNOFF PASS bpu_b0`; setup +8.6 ps at SS, hold +2.8 ps at FF | met |

### Throughput

The workload run (`+test=workload +seed=1`) measures 9,004 cycles from the
end of the start-up flush to the drain, with short fetch stalls and long ones
that fill the queue. Each cycle of the window is counted in exactly one
class, the first that applies in the order of the table, whose rows of cycles
with room and of eligible cycles are sums. The testbench fails when the
classes do not add up to the window, or when the issued and idle cycles do
not add up to the cycles with room. Every figure is printed as a `FIGURE`
line and reaches the sign-off report with the prefix `bench_`. The figures
come from the sign-off tool's bench checks, A0 from `signoff/bpu.toml` in
run r19, and B0 from `signoff/bpu_b0.toml` in run r19. Runs r13, r16, r17
and r19 gave the same A0 figures, and runs r16 and r19 the same B0 ones.

| cycles of the window | figure | A0 | B0 |
|---|---|---|---|
| measured | `measured_cycles` | 9,004 | 9,004 |
| a block issued | `issued_cycles` | 7,872 | 7,883 |
| prediction not yet running (before the first redirect) | `stopped_cycles` | 3 | 3 |
| queue full, counted apart | `queue_full_cycles` | 678 | 691 |
| queue with room and prediction running | `room_cycles` | 8,323 | 8,310 |
| room, no issue: table flush | `flush_cycles` | 0 | 0 |
| room, no issue: cycles *k* + 1 and *k* + 2 after a redirect (*k* + 1 after a dropped one) | `redirect_restore_cycles` | 206 | 175 |
| room, no issue: table-write bubble | `write_bubble_cycles` | 245 | 252 |
| room, no issue: cycle *k* of a redirect | `redirect_edge_cycles` | 0 | 0 |
| room, no issue: debug-read bubble | `debug_bubble_cycles` | 0 | 0 |
| room, no issue, no exemption | `measured_lost_cycles` | 0 | 0 |
| eligible (room less the exempt idle cycles) | `eligible_cycles` | 7,872 | 7,883 |

Prediction therefore issues 1.000 blocks per eligible cycle in both
revisions (`blocks_per_eligible_cycle`), which is the rate that the
interface manual, section Throughput, requires. Table-write bubbles take
2.72% of the measured cycles in A0 and 2.80% in B0
(`write_bubble_percent`). The bubble count of `table_write_cycles` (255 and
263) is larger because it also counts bubbles on cycles that an earlier
class takes. Overrides do not stop issue, but the 1,339 overrides of A0
(1,370 in B0) discarded 3,852 issued blocks (3,949 in B0), as `overrides`
and `override_squashed_blocks` show, and redirects discard more. The queue
therefore receives 414 blocks per 1,000 cycles in A0 and 408 in B0
(`blocks_per_kcycle`), the rate that the fetch unit sees with its stalls.

Known weaknesses:

- The links between the two halves of the AHB handshake need a
  `fabric_clk` period under four `core_clk` periods and a `core_clk` period
  under one `fabric_clk` period, derived in the integration notes (section
  Clocks). Outside them a short reset can leave the next access to the core
  domain waiting for good. The specification's clocks are well inside both.
  A runt fabric reset that reaches the subordinate's reset synchronizer but
  not the core domain's should stall the same way, which is reasoned and not
  simulated.
- After a reset, each side withdraws a request or an answer at the edge at
  which its link falls, and the other side waits for that link. The
  withdrawal arrives first only because every crossing wire is bounded to
  1,111 ps, which the sign-off slack check holds; at the specification's
  clocks the margin is more than two core cycles. A zero on the request or
  the acknowledge is never read as an event, so no path order decides
  whether an access ends OKAY or ERROR.
- When a core reset meets a `DEBUG_READ`, the bench accepts either ending
  if the subordinate sees the reset at the second or third `fabric_clk`
  edge after the core domain's answer. The interface manual gives the
  answer's arrival only as the fourth or fifth edge before the data phase
  ends, and does not say which ending wins when the answer and the reset are
  seen in the same cycle. The RTL ends with ERROR at the second edge and OKAY
  at the third. Over seeds 1 to 100 of `test=core_reset`, 80 of 600 such
  reads fell in this window, 20 met candidate models that disagree, and the
  rules decided the other 500.
- `make handshake-reset` stands in for bpu_core's side with a short start-up
  flush and one answer per operation, and matches EVENT answers to accesses
  by time and request fields, so a stale counter answer could be credited to
  the next EVENT read. Its exact edge counts hold for an RTL simulation with
  no first flop settling late.
- The route repair stage routes the whole block again from its guides once
  it has buffered a net or moved a clock pin, which costs about as much as
  the detailed route (61 minutes in run r15, 2 h 15 min in run r17 beside
  other work, 2 h 2 min in run r19), and the new wires moved the worst hold at FF from +1.2
  to -0.13 ps. Routing only the repaired nets among the held wires left 1,431
  markers in that run. The hold stage after it can only give the driver or the
  launching cell of a thin path a slower flavour, with no delay cell, and it
  fails when a path is still short of hold after that.
- The B0 ECO takes every signal net's wires and routes the whole block again
  from the guides (61,159 nets in run r19, of which the sign-off tool's
  frozen check counts 30,043 as rerouted). Routing only the
  changed nets among A0's wires stopped on flop pins that the router could
  not reach again after ripping up their A0 wires (DRT-1231), and with the
  scan-enable nets rerouted as well it left 788 markers on A0's clock nets.
  The whole route costs about as much as A0's detailed route (1 h 45 min on
  14 threads and 36.2 GB in run r19) and gives every A0 path new wires, so A0
  data pins under 3 ps of hold in the ECO's session get a delay cell first.
  That floor is a choice, not a measurement.
- Global route's slew estimate is low on long resistive nets: 0.267 ns
  against 0.355 ns extracted in run r9, and 0.179 ns against 0.320 ns in run
  r8. The global-route repair's 35% margin rests on the first ratio, measured
  on one net; the ratio over all nets was not measured. The route repair
  stage catches a net that the margin misses, at the cost of an incremental
  route of about the time of the full detailed route (run r10).
- B0's whole route took 0.8 ps of A0's hold at FF (+3.6 to +2.8 ps in run
  r19, and 1.1 ps in run r16), on paths that the ECO's 3 ps floor does not
  reach because A0 already had more.
- A0's worst slew is 0.2941 ns at SS (`_54181_/B1`) in run r19, and was
  0.2924 ns in run r17 and 0.3067 ns in run r16, inside the 0.32 ns limit but over
  the route repair's 10% bound, because that stage judges slew before its
  whole-block route and not after it.
- The clock tree stage splits a leaf whose far register sees more than 35 ps
  at SS on placement estimates, once, across the leaf's longer side. In run
  r17 it left one register 41.9 um from its leaf buffer, with the leaf's
  other 19 registers within 7 um, and no stage before sign-off reads clock
  pin slew at TT. The route repair now moves a register clock pin over 60 ps
  at SS on extracted wires to the nearest leaf at its depth, which changes
  that register's clock arrival by the difference between the two leaves.
  In run r19 it moved that register to a leaf 2.6 um away, and the worst
  register clock pin then read 50.7 ps at TT. The tree stage itself is
  unchanged.
- Up to 9cde6dd the B0 ECO placed its cells a little differently from run to
  run, because its Python iterated sets in the order of a hash seed drawn for
  each process; run r12's B0 is one such draw. Its make rules now fix the
  seed, and two trial runs and run r13's ECO then printed the same lines.
  A0's Python stages still run with a drawn seed; they gave the same
  database in runs r11, r12 and r13.
- B0's whole route moves the worst slew: from A0's 0.2628 ns to 0.2865 ns
  at SS in run r13, from A0's 0.3067 ns to 0.2882 ns in run r16, and from
  A0's 0.2941 ns to 0.2829 ns in run r19, where the ECO's estimate was A0's
  figure each time; the limit is 0.32 ns.
- The B0 ECO resizes A0 cells on its failing paths only where the larger
  cell fits in place, so a path whose cells have no room beside them keeps
  A0's sizes.
- The sign-off tool's mutants check still counts one survivor, the reset
  value of the path history's pending write (`pending_valid` held at 1 in
  reset), because its own proof gives up after about a minute. `make formal`
  proves that this mutant changes no port of `bpu` in functional mode. The
  first proof shows on the whole core, with the macros' read data left free,
  that nothing issues, appends to the path history or repairs it from a
  redirect while the start-up flush runs. The second compares the path
  history with its mutant beside the table port, from any power-up state,
  with any reset sequence and under that condition. The history agrees in
  every cycle after the first reset edge, and the outgoing entries agree from
  the end of the flush on, which is before anything reads them. The
  spurious write lands at the end of the first cycle after reset at the
  latest, and the flush rewrites entry *k* at the end of cycle *k* + 1.
- A record retrains its provider from the entry as its own prediction saw it,
  so records that trail prediction overwrite each other's confidence updates
  on a busy site. This follows the specification but costs accuracy.
- B0's end-to-end check of an indirect site now judges a rare target only
  behind a confidence-3 provider in the longest table, which B0's select takes
  whatever the alternate counter holds. It leaves out 6.4 rare targets a seed
  on average (10 at most) that it judged before; the model comparison still
  covers them.
- The lost-cycle rule exempts the cycle of a redirect's accepting edge,
  which the interface manual, section Throughput, does not name, and it
  allows each debug read one bubble anywhere in its window. A debug bubble
  that falls on a cycle exempt for another reason leaves its allowance
  unused, and that allowance can then excuse one idle cycle with no other
  reason. The breakdown keeps idle cycles at the accepting edge apart
  (`redirect_edge_cycles`). There are none in the workload, and the two in
  the AHB run (seed 4) are debug-read bubbles.
- The reference model counts a dropped commit, redirect or hint (event 6) in
  the record's C1, one cycle before the RTL's counter strobe. The testbench
  accepts counter values from a range of cycles, so it does not catch this.
- B0's testbench catches a counter step one cycle early, but not one cycle
  late, because no block issues in the cycle after a record's C1. A core reset
  while a step is pending, and a flush or `CTRL` write in a record's C3, are
  reached only by random traffic, and how often was not measured.
- The B0 power-grid check compares every VDD and VSS box, layer and via name,
  but not the geometry inside a via definition, the supply pin shapes or the
  cell pins on each supply.
- The views' Liberty models cover mode func only, and their SPEF is the same
  extraction at SS, TT and FF, because the kit's extraction rules hold one
  model. Run r13 built Liberty and SPEF at SS and FF only, and the TT pair was
  added to `make views` after release 1.0.
- Skew and insertion delay at the port registers are judged by the sign-off
  tool's clock check, so the project has no script of its own for them. The
  block is one flat level, so no timing across levels is needed.

## Using the repository

The project needs the installed tools: the `signoff` command (the project's
sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and
KLayout, with ORFS's ASAP7 platform under `$FLOW_HOME`. The build folder
`build/` is created by the first make command.

| command | what it does |
|---|---|
| `make ci` | the CI run: sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement, sign-off's early checks, the floorplan and scan target check, the four-state simulation, the reset split and the handshake reset simulation |
| `make function` | sign-off's lock, design and bench checks |
| `make gpl`, `make place` | synthesis, floorplan, power grid, global placement with scan stitching, then legal placement with setup repair |
| `make early` | sign-off's early checks on the placed database |
| `make floorplan-check` | the floorplan and scan targets on the placed database |
| `make scan-chains`, `make scan-shift DB=...` | chain reference and the scan shift simulation of a netlist |
| `make fourstate` | four-state Icarus simulation after reset |
| `make reset-split` | `bpu_ahb` and `bpu_csr` synthesized alone by the flow's script and simulated in Icarus while the reset of the other domain falls, its fall reaching each load of the reset input, or each flop that reads it, before or after a clock edge |
| `make handshake-reset` | `bpu_ahb`, `bpu_csr` and the reset synchronizers simulated in Icarus with core and fabric resets landing on accesses that wait for the core domain, at random clock phases and up to 1.111 ns on each reset copy's wire, including back-to-back accesses and short fabric resets at a 400 MHz core clock |
| `make formal` | the two proofs that the surviving mutant changes no port, about five minutes |
| `make cts grt route repair hold final gds` | clock tree, global route, detailed route (run until no marker is left), slew repair on the extracted wires with a whole-block route after it, hold mended by slower threshold-voltage flavours with the wires kept, fill and GDS |
| `make views` | hand-off views of A0 and B0 under `build/bpu/views` and `build/bpu_b0/views`: GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and SDC of modes func and shift |
| `make signoff` | the whole flow to GDS, the views, the project's own checks and every sign-off check, and the same for B0 |
| `make excerpts` | short excerpts of the sign-off timing reports (worst path of each group, per mode, corner and check) and of the global-route usage of A0 and B0, written to `runs/excerpts`; `make signoff` writes them after each sign-off, and `EXCERPT_FROM` names another build folder |
| `make b0-bench`, `make b0-synth` | the B0 change applied to a copy of the sources: its bench, and its synthesis beside A0 |
| `make b0-eco`, `make b0-signoff` | the B0 ECO script on the final A0 database (`B0_ROUTE=whole`, the default, routes every net again; `B0_ROUTE=changed` routes only the changed and scan-enable nets), then B0's own checks and sign-off (`signoff/bpu_b0.toml`) |
| `make b0-power-grid` | B0's own check that its VDD and VSS special wires and vias equal A0's, sbox by sbox, because the sign-off tool's frozen check leaves the power grid out; part of `make b0-signoff` with `b0-scan-chains` and `b0-scan-shift` |
| `make b0-eco-grt` | the B0 ECO script up to its global route, for its cell counts and timing estimates, without the detailed route |

The test command is `bash .ci/run`. It passed (7 passed, 0 failed) in 19
minutes on commit 42ba710, from a clean clone with an empty HOME, on 15 cores
that were also running B0's sign-off. Later commits change only documents
and run records.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its algorithms, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports and registers, cycle by cycle
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [runs/runs.rst](runs/runs.rst): the runs and their records
