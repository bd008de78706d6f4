# cuneo-ccb

`ccb` is one slice of the die-to-die L2 coherence bridge of a two-die GPU, in ASAP7 at 1.0 GHz. It packs the L2 traffic of one address-interleaved group of L2 slices into one 512-bit flit per cycle for the die-to-die PHY, unpacks the far die's flits into L2 traffic, and keeps a sharer directory of the local lines that the far die caches, so that a local write to such a line is released only after the far die has acknowledged its invalidation. The far die runs the same netlist. The block is flat, in one level named `ccb`, with sixteen `fakeram_256x64` directory macros, two `fakeregfile_128x64` request tracker macros, six `fakeregfile_32x46` atomic operand macros and the PHY as a black box.

![placed ccb, run real-4](runs/real-4.png)

The picture is of run real-4 (RTL c15cca8); run real-5 placed the current RTL with the same floorplan.

The design is **not signed off**. It has been taken through detailed placement, not yet through the clock tree, routing or a whole sign-off run. Figures come from the commit or run named in each row. The bench figures and the mutant count are from commit 38e1dcc, and the RTL has not changed since commit 8ab78f4.

## Targets and results

| target | specification | measured | where |
| --- | --- | --- | --- |
| egress throughput, both L2 channels busy on both dies | at least 1.5 sectors per cycle | 1.500 | bench run `workload` |
| ingress throughput | at least 1.5 sectors per cycle | 1.500 | bench run `workload` |
| write-notify to invalidation flit | at most 7 cycles | 6 | bench run `latency` |
| acknowledgment flit to release | at most 5 cycles | 4 | bench run `latency` |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack at least 0 | -154.4 ps (egress request header queue), ideal clocks, placement parasitics; -96.4 ps in real-4 on the older RTL | runs/real-5 (RTL 66baf6f, the current RTL) |
| hold at SS and FF | slack at least 0 | not measured (no clock tree) | |
| placed cells | about 50,000 (ceiling 100,000) | 119,349 at synthesis; 129,205 after timing-driven placement, 125,544 in CI's placement | runs/real-5; CI's flow at ac86d28 |
| starting utilization | 53% | 53.1% | runs/real-4 |
| outline aspect | 1.6:1, long south edge on the die edge | 332.21 x 207.36 um core (1.60) | runs/real-4 |
| signals on M1 to M7, M8 and M9 for power | | set in the flow, not yet routed | flow/ccb/config.mk |
| SLVT share | at most 32% of cells | 9.2% | runs/real-5 |
| clock skew across flops and the PHY clock pin | at most 80 ps | not measured (no clock tree) | |
| directory read, tag compare and way select in one cycle | | in one stage (D1); it missed by 96 ps in real-4, before the D1 rework | runs/real-4 |
| idle standard-cell power | at most 15% of full load | not measured | |
| static IR drop | within 3% per rail | not measured | |
| protocol models | no error, each broken rule caught | 3 models pass, 18 of 18 broken rules caught | `make model`, doc/models.rst |
| mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | 25 of 30, and 15 of 20 | sign-off mutant check at 38e1dcc |

## What is closed and what is open

Closed: the specification and interface manual (doc/), the protocol models, the RTL of every unit at full size, the PHY views, the constraints for both modes, the self-checking testbench (12 runs, every run passes, all four bench figures met), the floorplan, power grid, pin and macro placement, scan insertion and stitching, and placement with every floorplan rule met. CI's flow on the current RTL passes the floorplan rules and the early sign-off (constraints, exceptions and taps in both modes).

Open, each with its figure in `signoff/pending` or above:
- Mutants: the bench catches fewer drawn mutants than the sign-off bar (`signoff/pending`).
- Setup at placement misses by 154 ps on the current RTL (run real-5), now worst in the egress request header queue; 279 hold endpoints miss before any clock tree.
- The block holds about 2.4 times the planned 50,000 cells. The storage the specification asks for (two 25-entry class buffers of 320 bits, the egress queues, the port registers, the merge pipeline) is about 33,000 flops before any logic, and ASAP7 has no enable flop. `INV_TRACKER_DEPTH` is at 16, the low end of its range.
- Not started: clock tree, routing, GDS, hold, skew, power and IR drop, gate-level simulation, coverage, equivalence, DRC and LVS, and the whole sign-off run.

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
| `flow/` | the Tcl flow: setup, floorplan, macros, pins, grid, scan, clock, and the floorplan rules check |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `runs/` | the runs table, a record of each decisive run, and the layout picture |
| `tests/` | the four-state reset simulation |

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command on the RTL and the bench with mutants (`signoff run signoff/ccb.toml --only lock,design,bench,mutants`) beside the flow through placement on a fresh build folder, then the early sign-off on the placed database (constraints and taps in both modes) and the floorplan rules check (`make check-floorplan`). Other targets: `make synth`, `make floorplan`, `make place`, `make early`, `make bench`, `make lint`, `make xcheck` (four-state reset simulation in Icarus), `make model` (protocol models, outside CI, about three minutes), `make views` (PHY views). Every result goes under `build/`, which is never committed.

The project needs these installed tools: the `signoff` command, which is the project's sign-off and is configured in `signoff/ccb.toml`; OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform; Yosys with `read_slang`; Verilator; Icarus Verilog; KLayout with its Python module; and rumur, from Debian's packages, for the protocol models.
