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

The routed block of run r1 (final database, 288 x 147 um die): macros grey,
cells coloured by unit (queue blue, return stack teal, P3 prediction yellow,
P0 next-block logic red, L0 buffer pink, path history green, indirect tables
magenta, BTB orange, commit purple, refill pipeline dark blue, AHB subordinate
white). The picture is drawn by `scripts/layout_picture.py`.

## Targets and results

The RTL was frozen at commit 8d24b75, and one change has been made since, with
its reason (7f27dd4, the return stack's read, from run a0's worst setup
path). Two runs give the figures (records in [runs/runs.rst](runs/runs.rst)):

- Run r1 is one `make signoff` from a clean checkout of a32abcc, the frozen
  RTL with run a0's flow and two later fixes, through GDS and sign-off
  ([runs/whole-run-from-a-clean-checkout.rst](runs/whole-run-from-a-clean-checkout.rst)).
- Run r2 built the current head's design and flow (55d61c4) from a clean
  checkout through global route only
  ([runs/fixes-at-global-route.rst](runs/fixes-at-global-route.rst)). No
  detailed route or sign-off of it exists yet.

The testbench figures are from sign-off's checks on commit 34a058f and CI on
b207f93. Every slack that passes through an SRAM rests on the kit's
typical-only SRAM views and is an estimate.

| target | specification | measured | status |
|---|---|---|---|
| setup at SS, func | met at 900 MHz | r1: -31.2 ps after placement (ideal clocks), +0.1 ps after the tree, -54.7 ps after global route, -61.8 ps (TNS -505 ps) after detailed route; r2: +2.4, +1.3 and -5.6 ps (TNS -35 ps) after placement, the tree and global route | open |
| hold at SS and FF | met | r1: +10.6 / -1.9 ps after global route, -15.2 / -20.5 ps after detailed route, -10.7 / -14.3 ps in sign-off on one refill input; r2: +20.3 / +1.4 ps after global route | open |
| SLVT share of cells | at most 35% | r1: 5.3% after placement, 8.3% of 58,669 cells in the final database; r2: 3.1% after placement | met |
| global-route overflow in the macro channels | none | 0 in r1 and r2; channels between the macro columns 44 to 52% used | met at global route |
| detailed route, every macro and boundary pin reached | clean | r1: the router left 15 violations after five passes (22,390 after the first); sign-off finds 8 markers and 4 shorts | open |
| static IR drop | at most 3% per rail | r1's sign-off: 6.88% on VDD, 6.67% on VSS at a checkpoint register file (an estimate, macro power is the plan's figure); the grid changed since (2b45a4e), and OpenROAD's analysis of r1's placed database gives 1.82% and 1.95% with it, an estimate that sign-off has not confirmed | open |
| lost prediction cycles in the sustained workload | 0 | 0 | met |
| throughput of the workload | one block per cycle less allowed bubbles | 416 blocks per 1,000 cycles, with fetch stalls and a full queue | measured |
| placed cells | about 50,000 | r1: 54,194 after placement (52,439 synthesized), 58,669 after global route; r2: 54,266 and 59,497 | near plan |
| utilization | 48% at the floorplan | r1: 48.8% after placement, 50.2% after global route; r2: 48.8% and 50.5%, of a 283.824 x 142.560 um core | met |
| coverage of lines and branches | 90% | 100% of lines, 99.7% of branches | met |
| mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 in control; the survivor is listed below | met |
| B0 change | at most 200 cells added, 800 moved | r2's global-route database: 38 cells added (4 flops), none moved, equiv and frozen pass | open |

The block is **not signed off**. Run r1's `make signoff` ran from a clean
checkout of commit a32abcc for 5 h 32 min, until B0's routing round was
stopped. On the final database the sign-off tool
passed lock, design, size, structure, bench, coverage, crossings, equiv,
placement, gatesim, mutants, grid, macros, parasitics, corners, power, rtl,
drc, exceptions, constrained, sdc and goals, and ended SIGNOFF FAIL. It failed
lvs (3 shorts at markers that the bounded route left) and record (the figures
of run a0 in `runs/signoff.csv`, since renewed), and found open, on their
pending rows, routing (8 router markers), slack (setup -61.8 ps at SS, hold
-14.3 ps at FF on a refill input, a 3.3 ns reset path in shift mode), clocks
(clock-pin slew 97.6 ps against 60 behind the return-stack gates), electrical
(37 clock-gate scan-enable pins at up to 0.39 ns against 0.32) and ir (6.9%
against 3%). The project's own checks passed: scan shift through all 16
chains, the chain reference, the four-state simulation and the cell targets.
The views were all built. B0's routing round was stopped unfinished, so B0
has not been signed off. The current head carries fixes for the slack, clocks and
ir misses, judged at global route in run r2 (ir only by OpenROAD's own
analysis), but no routed run of it exists. `signoff/pending` lists every miss with its figure.

Known weaknesses:

- The surviving mutant, the reset value of the path history's pending write,
  changes nothing that the ports show by reading of the RTL (the start-up
  flush overwrites it before any prediction); no proof finished.
- A record retrains its provider from the entry as its own prediction saw it,
  so records that trail prediction overwrite each other's confidence updates
  on a busy site. This follows the specification but costs accuracy.
- With the B0 patches, directed seeds 43, 61, 65 and 82 fail (seeds 1 to 100
  were run; A0 passes them). Three are seed-dependent expectations of the B0
  bench; 82 is the indirect-site check, which assumes A0's select rule.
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
| `make ci` | the CI run: sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement, sign-off's early checks, the floorplan and scan target check and the four-state simulation |
| `make function` | sign-off's lock, design and bench checks |
| `make gpl`, `make place` | synthesis, floorplan, power grid, global placement with scan stitching, then legal placement with setup repair |
| `make early` | sign-off's early checks on the placed database |
| `make floorplan-check` | the floorplan and scan targets on the placed database |
| `make scan-chains`, `make scan-shift DB=...` | chain reference and the scan shift simulation of a netlist |
| `make fourstate` | four-state Icarus simulation after reset |
| `make cts grt route final gds` | clock tree, global route, detailed route, fill and GDS |
| `make views` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/bpu/views` |
| `make signoff` | the whole flow to GDS, the views, the project's own checks and every sign-off check, and the same for B0 |
| `make b0-bench`, `make b0-synth` | the B0 change applied to a copy of the sources: its bench, and its synthesis beside A0 |
| `make b0-eco`, `make b0-signoff` | the B0 ECO script on the final A0 database, then B0's scan checks and sign-off (`signoff/bpu_b0.toml`) |
| `make route_eco` | repair on the routed database and a detailed route of the touched nets (its repair ran on run r1's routed database; its detailed route has not finished on a routed block) |

The test command is `bash .ci/run`. It took 20 minutes on 15 cores on commit
b207f93, most of it in global placement and the mutant runs.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its algorithms, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports and registers, cycle by cycle
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [runs/runs.rst](runs/runs.rst): the runs and their records
