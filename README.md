# cuneo-ccb

`ccb` is one slice of the die-to-die L2 coherence bridge of a two-die GPU, in ASAP7 at 1.0 GHz. It packs the L2 traffic of one address-interleaved group of L2 slices into one 512-bit flit per cycle for the die-to-die PHY, unpacks the far die's flits into L2 traffic, and keeps a sharer directory of the local lines that the far die caches, so that a local write to such a line is released only after the far die has acknowledged its invalidation. The far die runs the same netlist. The block is flat, in one level named `ccb`, with sixteen `fakeram_256x64` directory macros, two `fakeregfile_128x64` request tracker macros, six `fakeregfile_32x46` atomic operand macros and the PHY as a black box.

![routed ccb, run full-11](runs/full-11.png)

The picture is of run full-11 (RTL 00cb651, flow ebfd7e8), the last layout that went through the ECO stage to a GDS: its final database, drawn from its DEF (`make layout-png`), with the SRAM columns at both sides of the core, the smaller macros along the south edge and the PHY's keep-out hatched between them.

## Status

The design is **not signed off**. No whole `make signoff` has run on the current flow, and the only whole sign-off run (run full-6, flow 4f714c9, a one-pass route of RTL 00cb651) ended in SIGNOFF FAIL.

The RTL is frozen at commit cbc92cc. The freeze mends three defects, each with a testbench test that fails without its mend:

| defect | mend | test |
| --- | --- | --- |
| an EVICT sent while the same L2's READ of the sector is outstanding cleared the home's presence ahead of that READ's presence set, so a later write was released while the far die still held the old data | `ccb_evict_filter` takes the sectors of the group's outstanding READs out of an EVICT | `evict_during_read` |
| the directory kept three invalidation tracker entries and four response-queue entries in reserve, so the tracker never filled (13 of 16 outstanding) | issue while the free entries outnumber the operations in D1 and D2, full only with no entry free | `tracker_refill` |
| the EVICT filter counted a head beat that left in the cycle of a read's completion, so the next EVICT of the group lost its sectors | the head counts only when it stays | `evict_at_completion` |

The layout of cbc92cc has not been through the ECO stage. Its figures, from the flow of commit 76664f0 on twelve threads:

| stage | result | run |
| --- | --- | --- |
| synthesis | 120,334 cells, 19,887 um2 of standard cells | full-16, repeated by full-17 and full-18 |
| floorplan | die 330.912 x 208.440 um (68,975 um2), 53.2% starting utilization | full-16 |
| clock tree | setup -16.8 ps, hold +7.4 ps, placement parasitics | full-16, full-17, full-18 |
| global-route stage | setup -47.7 ps, hold -8.7 ps at 6 endpoints, no grid cell over capacity, flow's estimate | full-16, full-17, full-18 |
| detailed route | none of the router's violations after ten passes, 4 h 16 min | full-16 |
| sign-off extraction of that route | setup -109.9 ps at 373 endpoints in `func` at SS, hold -12.7 ps at 24 PHY inputs at FF, 16 pins over the slew limit at SS, clock slew over 60 ps at TT at 141 pins; own skew check 100.0 ps at SS, 83.2 ps at FF | full-16 |
| ECO stage, GDS, whole sign-off, hand-off views of a final database | not run | |

The ECO stage of the current flow has run only on a stand-in, the global-route database with the flow's estimate written as SPEF. There it first lost 40 ps of setup and 69 ps of hold, because the estimate set after the trim's incremental route left every driver without parasitics. The trim and the repair now run in sessions of their own (runs/full-18.rst). A rebuild from an empty build folder takes about 11 hours on twelve threads, of which the detailed route takes 4 h 20 min and its ECO route about 2 h 20 min, and the build folders of runs full-16 and full-17 went with their machines before their ECO stage could run, while run full-18 rebuilt the same database through the global-route stage (runs/full-16.rst, runs/full-17.rst, runs/full-18.rst, runs/full-11.rst).

The last layout that went through the ECO stage to a GDS is run full-11 (RTL 00cb651, flow ebfd7e8), judged by the sign-off one group at a time: `drc`, `lvs`, `electrical`, `parasitics` and `rtl` pass, `slack` misses by 10.2 ps of setup and 6.1 ps of hold at SS on input ports of `u_port_out1`, `routing` finds one M3 corner-spacing marker, and the own skew check reads 144.0 ps at SS against 80 ps. Its `clocks` result was lost with its machine (runs/full-11.rst).

## Targets and results

Layout figures are of the frozen RTL (cbc92cc) where its layout reached them, and otherwise of run full-11 (RTL 00cb651) or the run named.

| target | specification | measured | where |
| --- | --- | --- | --- |
| egress throughput, both L2 channels busy on both dies | at least 1.5 sectors per cycle | 1.500, and 1.397 with the workload's lines in 128 sets, where presence sets take directory victims (`+workload_sets=128`) | testbench run `workload` (`make bench` at 8c89a97), and that run again with the option |
| ingress throughput | at least 1.5 sectors per cycle | 1.500, and 1.500 in 128 sets | as above |
| write-notify to invalidation flit | at most 7 cycles | 6 | testbench run `latency,evict_during_read,evict_at_completion` (`make bench` at 8c89a97) |
| acknowledgment flit to release | at most 5 cycles | 4 | as above |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack at least 0 | -109.9 ps at 373 endpoints in `func` at SS on full-16's route before the ECO stage, met at TT and FF; -10.2 ps at 6 endpoints on full-11 after its ECO stage | sign-off `parasitics,slack` (runs/full-16.rst, runs/full-11.rst) |
| hold at SS and FF | slack at least 0 | -12.7 ps at 24 endpoints at FF on full-16's route before the ECO stage, met at SS and TT; -6.1 ps at 4 endpoints at SS on full-11 after its ECO stage, met at TT and FF | as above |
| placed cells | about 50,000, an estimate (the sign-off's size bar is 150,000 at synthesis) | 120,334 standard cells at synthesis, 144,569 after the global-route stage, derived unit by unit from the specified storage (35,242 bits) in doc/spec.rst | full-16, `flow/unit_size.py` |
| starting utilization | 53% | 53.2% | full-16's floorplan |
| utilization after routing | at most 65% (the flow's limit) | 61.1% of the core, taps included, on RTL 00cb651 | `make check-utilization` on run full-6 |
| outline aspect | 1.6:1, long south edge on the die edge | core 328.752 x 205.200 um (1.60) | `make check-floorplan` in CI |
| signals on M1 to M7, M8 and M9 for power | | none of the router's violations on full-16's route; on full-11's GDS the sign-off's `drc` and `lvs` pass and `routing` finds one M3 marker | runs/full-16.rst, runs/full-11.rst |
| SLVT share | at most 32% of cells | 10.0% of the routed standard cells, on RTL 00cb651 | `make check-slvt` on run full-6 |
| clock skew across flops and the PHY clock pin | at most 80 ps | 100.0 ps at SS and 83.2 ps at FF on full-16's route before the ECO stage; 144.0 ps at SS on full-11 after its ECO stage | `make check-skew` with the sign-off's SPEF (runs/full-16.rst, runs/full-11.rst) |
| directory read, tag compare and way select in one cycle | | one stage (D1), +31.9 ps from the macro to the D2 word | run real-6 |
| idle standard-cell power | at most 15% of full load | 2.5% (1.369 of 54.14 mW) at TT on RTL 00cb651, an estimate, since it rests on the typical-only SRAM views | `make check-idle-power` on run full-6 |
| static IR drop | within 3% per rail | 1.50% on VDD, 1.38% on VSS on RTL 00cb651, estimates, since the macros' power is taken from `power.macro_mw` | sign-off `ir` on full-10's route (runs/full-10.rst) |
| protocol models | no error, each broken rule caught | 3 models pass, 18 of 18 broken rules caught | `make model`, doc/models.rst |
| mutants caught by the testbench | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 19 of 20 in control logic | CI run at fd8710c (RTL cbc92cc), clean clone |
| line and branch coverage | 90% each | 99.30% of lines, 98.81% of branches | CI run at fd8710c (RTL cbc92cc), clean clone |

Of all mutants, `ccb_port_out.sv:55` and `ccb_evict_filter.sv:82` survive, and of the control mutants `ccb_core_regs.sv:85`; one more control mutant was proved equivalent and replaced. The survivor `ccb_evict_filter.sv:82` sets a group's reopen count to 1 at reset, which the first beat to load into the head always counts back to 0 before any beat is checked, so no input shows it, and the sign-off's own proof did not decide it.

## What is closed and what is open

Closed: the specification and interface manual (doc/), the protocol models, the RTL of every unit at full size, the PHY views, the constraints for both modes, the self-checking testbench (12 runs, every one passing, with the four testbench figures met, mutants and coverage in CI), the floorplan, power grid, pin and macro placement, scan insertion and stitching, placement with every floorplan rule met, the flow through detailed routing, the hand-off views and flat timing with their check (`make handoff`, `make check-handoff`, `make flat-timing`), the integration notes (doc/integration.rst) and the idle-power record (runs/idle-power-1.rst). Each own check is seen to fail on a bad case of its own (`make checks-bad`, `make scan-check-bad`, `make xcheck-bad`, `make check-handoff-bad`).

Open, each with its figure in `signoff/pending`:
- The layout of the frozen RTL through the ECO stage, the GDS, the whole sign-off and the own checks on it (`make signoff`).
- Setup and hold (`ccb:slack`), clock slew (`ccb:clocks`), the M3 marker (`ccb:routing`, of full-11) and clock skew (`clock_skew`).
- Hand-off views of the frozen RTL's final layout. The views and the hold-model margins in doc/integration.rst are of run full-18's global-route database (RTL cbc92cc), with the global route's estimate in place of an extraction, and not of a signed-off layout (runs/handoff-2.rst). They pass `check-handoff`.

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
| `flow/` | the Tcl flow: setup, floorplan, macros, pins, grid, scan, clock tree, routing, ECO stage, hand-off views, and the floorplan rules check |
| `checks/` | the project's own checks of what the sign-off command does not measure: clock skew, SLVT share, utilization, idle power, scan shift, hand-off views |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `runs/` | the runs table, a record of each decisive run, and the layout picture |
| `tests/` | the four-state reset simulation, and the bad cases on which each own check must fail (`tests/cases/`) |

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command on the RTL and the testbench with coverage and mutants (`signoff run signoff/ccb.toml --only lock,design,bench,coverage,mutants`) beside the flow up to legal placement on a fresh build folder, then the early sign-off on the placed database (constraints and taps in both modes) beside the floorplan rules check (`make check-floorplan`) and the grid check. It uses 8 sign-off jobs beside 4 flow threads, then 8 for the early run, and passed in 1,370 s on three cores at commit 8c89a97, on a clean clone with an empty HOME.

`make signoff` rebuilds the block from an empty build folder to GDS and runs the whole sign-off (`signoff run signoff/ccb.toml --record`, 12 jobs) and then the own checks (`make checks scan-check xcheck`). Its stages are `make synth floorplan place cts grt route route-more eco final gds`. The detailed router runs its whole schedule in the route stage, since it cannot resume, and the further passes run only on a route left with violations. The ECO stage trims the clock tree and repairs the routed database against the sign-off's own extraction of it (`signoff run --only parasitics`), routes the changed nets again, and fills. Each stage saves its database and is redone only when the content of its inputs changes. The whole target takes about 11 hours on twelve threads and runs outside CI.

Other targets: `make handoff` (GDS, abstract LEF, Liberty at SS, TT and FF for setup and for hold, netlists, SPEF and mode SDCs under `build/handoff`), `make check-handoff` and `make check-handoff-bad` (the views read back), `make flat-timing` (both modes at SS, TT and FF from the routed database), `make layout-png` (the picture of a stage's database), `make early`, `make bench`, `make lint`, `make checks-bad`, `make scan-check-bad`, `make xcheck-bad`, `make model` (protocol models, outside CI, about three minutes), `make views` (PHY views). Every result goes under `build/`, which is never committed.

The project needs these installed tools: the `signoff` command, which is the project's sign-off and is configured in `signoff/ccb.toml`; OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform; Yosys with `read_slang`; Verilator; Icarus Verilog; KLayout with its Python module; rumur, from Debian's packages, for the protocol models; and jemalloc (Debian's libjemalloc2), which the detailed router runs with, since with the C library's allocator its memory outgrows the machine. The detailed router needs about 49 GB at twelve threads, so a 48 GB machine needs swap beside it.

Every figure in this README names the run or commit that it comes from.
