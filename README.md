# cuneo-ccb

`ccb` is one slice of the die-to-die L2 coherence bridge of a two-die GPU, in ASAP7 at 1.0 GHz. It packs the L2 traffic of one address-interleaved group of L2 slices into one 512-bit flit per cycle for the die-to-die PHY, unpacks the far die's flits into L2 traffic, and keeps a sharer directory of the local lines that the far die caches, so that a local write to such a line is released only after the far die has acknowledged its invalidation. The far die runs the same netlist. The block is flat, in one level named `ccb`, with sixteen `fakeram_256x64` directory macros, two `fakeregfile_128x64` request tracker macros, six `fakeregfile_32x46` atomic operand macros and the PHY as a black box.

![placed ccb, run real-6](runs/real-6.png)

The picture is of run real-6, the placement of the current RTL (commit 00cb651).

The design is **not signed off**, and no whole sign-off run has been made yet. The RTL is frozen at commit 00cb651 (see below). Detailed routing now fits the machine's memory, but a clean route takes the router longer than a working session, so no routed database, GDS or whole sign-off run exists yet (run full-3). The gate-level bench passes on the synthesized and globally routed netlists from every start, after a fault in the bench's own models was found and fixed (run full-3). Synthesis now keeps the per-unit reset registers apart, which the comparison with the RTL needs (run full-4), and the unit clock gates take a stronger cell, so that after the clock tree every hold path is met and setup misses by 25.4 ps at one gate's enable (run full-5). Figures come from the commit or run named in each row. The figures below are from commits up to ccd6c93.

## RTL freeze

The RTL is frozen at commit 00cb651. Later changes need a reason from a report, a review or a failing test.

| item | value |
| --- | --- |
| RTL commit | 00cb651 |
| synthesized cells | 119,365, with the 24 SRAMs and the PHY (flow of commit ff7a450, run full-4) |
| `INV_TRACKER_DEPTH` | 16 |
| die | 330.912 x 208.440 um |
| core | 328.752 x 205.200 um, at (1.080, 2.160) |
| starting utilization | 53.0% at an aspect of 1.60 |

## Targets and results

| target | specification | measured | where |
| --- | --- | --- | --- |
| egress throughput, both L2 channels busy on both dies | at least 1.5 sectors per cycle | 1.500 | bench run `workload`, commit 00cb651 |
| ingress throughput | at least 1.5 sectors per cycle | 1.500 | bench run `workload`, commit 00cb651 |
| write-notify to invalidation flit | at most 7 cycles | 6 | bench run `latency`, commit 00cb651 |
| acknowledgment flit to release | at most 5 cycles | 4 | bench run `latency`, commit 00cb651 |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack at least 0 | +8.3 ps with ideal clocks and placement parasitics; -25.4 ps after the clock tree and repair, at the enable of one clock gate (2 endpoints) | runs/real-6; runs/full-5 (both RTL 00cb651) |
| hold at SS and FF | slack at least 0 | +5.6 ps after 10,065 hold buffers, placement parasitics | runs/full-5 |
| placed cells | about 50,000 (sign-off's size bar 150,000 at synthesis) | 119,365 at synthesis; 143,038 after the tree and hold repair | runs/full-4; runs/full-5 |
| starting utilization | 53% | 53.0% | `make check-floorplan` on runs/full-5 |
| outline aspect | 1.6:1, long south edge on the die edge | 328.752 x 205.2 um core (1.60) | runs/full-5 |
| signals on M1 to M7, M8 and M9 for power | | globally routed on M2 to M7 with no overflow; the router's first detailed pass leaves 96,713 violations, and no routed database has been written | runs/full-3 |
| SLVT share | at most 32% of cells | 9.6% placed; 8.9% after the tree | `make check-slvt` on runs/real-6 and runs/full-2 (not measured on full-5) |
| clock skew across flops and the PHY clock pin | at most 80 ps | 161.1 ps at SS, 124.2 ps at FF, placement parasitics | `make check-skew` on runs/full-5 |
| directory read, tag compare and way select in one cycle | | in one stage (D1), +31.9 ps from the macro to the D2 word | runs/real-6 |
| idle standard-cell power | at most 15% of full load | 3.1% (1.247 of 39.88 mW), an estimate: pin capacitance only, no extracted wires, on the previous RTL | `make check-idle-power` on runs/full-1's tree (RTL 66baf6f) |
| static IR drop | within 3% per rail | not measured | |
| protocol models | no error, each broken rule caught | 3 models pass, 18 of 18 broken rules caught | `make model`, doc/models.rst |
| mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | 29 of 30, and 19 of 20 | CI's sign-off run at a681e4c, the same survivors at ccd6c93 (RTL 00cb651) |
| line and branch coverage | 90% each | 99.3% of lines, 98.8% of branches | CI's sign-off run at a681e4c |

## What is closed and what is open

Closed: the specification and interface manual (doc/), the protocol models, the RTL of every unit at full size (frozen at 00cb651), the PHY views, the constraints for both modes, the self-checking testbench (12 runs, every run passes from zeros, ones and random starts, all four bench figures met, 29 of 30 mutants caught, coverage in CI), the gate-level bench on the synthesized and globally routed netlists (24 of 24, run full-3), the floorplan, power grid, pin and macro placement, scan insertion and stitching, placement with every floorplan rule met and every setup path met at ideal clocks (run real-6). After the clock tree every hold path is met and setup misses by 25.4 ps at one clock gate's enable (run full-5). The flow runs on through global and detailed routing, and `make signoff` chains the flow to GDS, the whole sign-off run and the project's own checks: clock skew, SLVT share, utilization, idle power, scan shift simulation through every chain and the four-state reset simulation. Each own check is seen to fail on a bad case of its own (`make checks-bad`, `make scan-check-bad`, `make xcheck-bad`).

Open, each with its figure in `signoff/pending` or above:
- No routed database, GDS or whole sign-off run yet. The detailed router runs in the machine's memory now (with jemalloc and some swap), but its first pass takes about 80 minutes and leaves 96,713 violations, and the later passes take hours, longer than one working session (run full-3). Extracted timing, IR drop, DRC, LVS and power wait on it.
- The comparison with the RTL (`ccb:rtl`) failed because synthesis merged the per-unit reset registers. Synthesis now keeps them apart (run full-4), and the check has not been rerun.
- The clock tree's branches behind the unit and entry clock gates are balanced only coarsely: 161 ps of skew at SS against 80 ps (run full-5). One clock gate's enable misses setup by 25.4 ps after the tree.
- The block holds about 2.4 times the planned 50,000 cells. The storage the specification asks for (two 25-entry class buffers of 320 bits, the egress queues, the port registers, the merge pipeline) is about 33,000 flops before any logic, and ASAP7 has no enable flop. `INV_TRACKER_DEPTH` is at 16, the low end of its range.

## Layout of the repository

| path | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file, top `ccb`; `rtl/d2d_phy.sv` is the PHY's port stub |
| `sim/` | the project's own simulation models of the three macros |
| `tb/`, `model/` | the self-checking testbench, the PHY model, and the reference model of the far die and the L2s |
| `model/murphi/` | the protocol models |
| `doc/` | specification, interface, floorplan, protocol models, design review |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `views/` | the PHY's LEF and Liberty, with their generator |
| `flow/` | the Tcl flow: setup, floorplan, macros, pins, grid, scan, clock tree, routing, and the floorplan rules check |
| `checks/` | the project's own checks of what the sign-off command does not measure: clock skew, SLVT share, utilization, idle power, scan shift |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `runs/` | the runs table, a record of each decisive run, and the layout picture |
| `tests/` | the four-state reset simulation, and the bad cases on which each own check must fail (`tests/cases/`) |

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command on the RTL and the bench with coverage and mutants (`signoff run signoff/ccb.toml --only lock,design,bench,coverage,mutants`) beside the flow through placement on a fresh build folder, then the early sign-off on the placed database (constraints and taps in both modes) and the floorplan rules check (`make check-floorplan`). `make signoff` rebuilds the block from an empty build folder to GDS (`make synth floorplan place cts grt route final gds` are its stages), runs the whole sign-off (`signoff run signoff/ccb.toml`) and then the own checks (`make checks scan-check xcheck`); it takes hours and runs outside CI. Other targets: `make early`, `make bench`, `make lint`, `make checks-bad`, `make scan-check-bad`, `make xcheck-bad`, `make model` (protocol models, outside CI, about three minutes), `make views` (PHY views). Every result goes under `build/`, which is never committed.

The project needs these installed tools: the `signoff` command, which is the project's sign-off and is configured in `signoff/ccb.toml`; OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform; Yosys with `read_slang`; Verilator; Icarus Verilog; KLayout with its Python module; rumur, from Debian's packages, for the protocol models; and jemalloc (Debian's libjemalloc2), which the detailed router runs with, since with the C library's allocator its memory outgrows the machine.
