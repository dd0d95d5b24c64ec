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

The routed block of run a0 (final database, 288 x 147 um die): macros grey,
cells coloured by unit (queue blue, return stack teal, P3 prediction yellow,
P0 next-block logic red, L0 buffer pink, path history green, indirect tables
magenta, BTB orange, commit purple, refill pipeline dark blue, AHB subordinate
white). The picture is drawn by `scripts/layout_picture.py`.

## Targets and results

The RTL is frozen at commit 8d24b75. Layout figures are from run a0, which
built that RTL from a fresh clone (records in [runs/runs.rst](runs/runs.rst),
mainly [runs/first-full-pass.rst](runs/first-full-pass.rst)); the testbench
figures are from sign-off's checks in CI on commit db10833. Every slack that
passes through an SRAM rests on the kit's typical-only SRAM views and is an
estimate.

| target | specification | measured | status |
|---|---|---|---|
| setup at SS, func | met at 900 MHz | -30.6 ps after placement (ideal clocks); -20.1 ps after the clock tree; -59.6 ps after global route; -55.9 ps (TNS -329 ps) after detailed route | open |
| hold at SS and FF | met | +15.3 / -15.3 ps after the clock tree; +10.9 / -2.1 ps after global route; -3.0 / -14.2 ps after detailed route; -1.4 / -11.4 ps in sign-off, on one refill input | open |
| SLVT share of cells | at most 35% | 6.1% after placement, 8.5% of 58,422 cells in the final database | met |
| global-route overflow in the macro channels | none | 0; every channel under 54% of capacity | met at global route |
| detailed route, every macro and boundary pin reached | clean | sign-off finds 5 violations on M2, all at one indirect table macro's pins; the router reported 35 after five passes, from 23,079 after the first | open |
| static IR drop | at most 3% per rail | 6.88% on VDD, 6.67% on VSS, worst at a checkpoint register file (an estimate: macro power is the plan's figure) | open |
| lost prediction cycles in the sustained workload | 0 | 0 | met |
| throughput of the workload | one block per cycle less allowed bubbles | 416 blocks per 1,000 cycles, with fetch stalls and a full queue (run a0's sign-off) | measured |
| placed cells | about 50,000 | 54,021 after placement (52,439 synthesized), 58,422 after the tree, hold repair and global route | near plan |
| utilization | 48% at the floorplan | 48.6% after placement, 50.0% after global route, of a 283.8 x 142.6 um core | met |
| coverage of lines and branches | 90% | 100% of lines, 99.7% of branches | met |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 in control; the survivors are listed below | met |
| B0 change | at most 200 cells added, 800 moved | 35 cells added (4 flops), none moved, on run a0's final database; on its global-route database sign-off's equiv and frozen checks pass | open |

The block is **not signed off**. `make signoff` ran on run a0's routed block
(commit 9b6baf5, continuing a fresh clone's saved stages). On its final
database the sign-off tool passes lock, design, size, bench, coverage,
mutants, structure, crossings, equiv, rtl, gatesim, placement, grid, macros,
parasitics, corners, power, lvs, antenna, drc, sdc, constrained and
exceptions, and fails routing (5 violations at one macro's pins),
electrical (the scan-enable net was never buffered: 9,924 pins at up to 281 ns of slew), slack (setup -55.9 ps at SS, hold
-11.4 ps at FF, a 3.3 ns reset path in shift mode), clocks (clock-pin slew of
115.8 ps against 60 behind one return-stack gate) and IR drop (6.9% against
3%). The project's own checks pass: scan shift through all 16 chains, the chain reference, the four-state simulation and the
cell targets. The tool's figures are in `runs/signoff.csv`.
`signoff/pending` lists every miss with its figure, and
[runs/first-full-pass.rst](runs/first-full-pass.rst) records the run. The B0
ECO script has run on the final database (35 cells added, none moved); its
routing round and B0's sign-off had not finished.

The two surviving mutants change nothing that the ports show, by reading of
the RTL (neither proof finished): `~override` stuck at 1 in the P0 guess
update, which only feeds branches that the override's own restore takes
first, and the reset value of the path history's pending write, which the
start-up flush overwrites before any prediction.

Skew and insertion delay at the port registers are judged by the sign-off
tool's clock check, so the project has no script of its own for them; the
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
| `make route_eco` | repair on the routed database and a detailed route of the touched nets (drafted, not yet run on a routed block) |

The test command is `bash .ci/run`. It takes about 22 minutes on 15 cores, most
of it in global placement and the mutant runs.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its algorithms, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports and registers, cycle by cycle
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [runs/runs.rst](runs/runs.rst): the runs and their records
