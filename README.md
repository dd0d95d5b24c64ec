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

![Placed block](runs/layout.png)

The placed block of run t2, 284 x 147 um: macros grey, cells coloured by unit
(queue blue, return stack teal, P3 prediction yellow, P0 next-block logic red,
L0 buffer pink, path history green, indirect tables magenta, BTB orange,
commit purple, refill pipeline dark blue, AHB subordinate white). The picture
is drawn by `scripts/layout_picture.py`.

## Targets and results

Figures are from commit 5b62fd9 (placement, run t2) and commit 7c6d34f
(testbench), as recorded in [runs/runs.rst](runs/runs.rst). Every slack that
passes through an SRAM rests on the kit's typical-only SRAM views and is an
estimate.

| target | specification | measured | status |
|---|---|---|---|
| setup at SS, func | met at 900 MHz | +0.4 ps WNS after placement, ideal clocks | placement only; no clock tree or routing yet |
| hold at FF | met | not run | open |
| SLVT share of cells | at most 35% | 5.1% after placement | met at placement |
| global-route overflow in the macro channels | none | not run | open |
| detailed route, every macro and boundary pin reached | clean | not run | open |
| static IR drop | at most 3% per rail | not run | open |
| lost prediction cycles in the sustained workload | 0 | 0 (`FIGURE lost_predict_cycles 0`) | met |
| throughput of the workload | one block per cycle less allowed bubbles | 419 blocks per 1,000 cycles with fetch stalls and full queues | measured |
| placed cells | about 50,000 | 51,697 (49,881 synthesized) | near plan |
| utilization at the floorplan | 48% | 48.7% of a 279.9 x 142.6 um core | met |
| coverage of lines and branches | 90% | passes sign-off's coverage check | met |
| mutants caught | 26 of 30, 14 of 20 in control | passes sign-off's mutants check, 3 survivors | met, survivors open |

The block is **not signed off**. The sign-off tool has run only its lock,
design, bench, coverage and mutants checks and its early checks on the placed
database. The clock tree, routing, GDS, the B0 ECO and the whole sign-off run
are open.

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

The test command is `bash .ci/run`.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its algorithms, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports and registers, cycle by cycle
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [runs/runs.rst](runs/runs.rst): the runs and their records
