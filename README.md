# cuneo-ccb

`ccb` is one slice of the die-to-die L2 coherence bridge of a two-die GPU, in ASAP7 at 1.0 GHz. It packs the L2 traffic of one address-interleaved group of L2 slices into one 512-bit flit per cycle for the die-to-die PHY, unpacks the far die's flits into L2 traffic, and keeps a sharer directory of the local lines that the far die caches, so that a local write to such a line is released only after the far die has acknowledged its invalidation. The far die runs the same netlist. The block is flat, in one level named `ccb`, with sixteen `fakeram_256x64` directory macros, two `fakeregfile_128x64` request tracker macros, six `fakeregfile_32x46` atomic operand macros and the PHY as a black box.

![routed ccb, run full-11](runs/full-11.png)

The picture is of run full-11 (flow ebfd7e8, RTL 00cb651): its final database after the ECO stage, routed with none of the router's violations left, drawn from its DEF (`make layout-png`), with the SRAM columns at both sides of the core, the smaller macros along the south edge and the PHY's keep-out hatched between them; the wires of M2 to M7 cover the core. Full-6's picture of its one-pass route is runs/full-6.png.

The design is **not signed off**. The RTL was frozen again at commit cbc92cc to mend the EVICT filter (see RTL freeze), so every layout figure below comes from older RTL except those of run full-16, the first layout of cbc92cc (flow 76664f0, from an empty build folder, 12 threads): its global-route stage ends at -47.7 ps of setup and -8.7 ps of hold (6 endpoints) with the flow's estimate, with the clock pins 119.6 ps apart after the trim, and its detailed route, started again from that database after a first start was stopped at the end of a session, ended with none of the router's violations after ten passes in 4 hours 16 minutes (12 threads). On that clean route the sign-off's extraction reads setup -109.9 ps at 373 endpoints in `func` at SS, hold -12.7 ps at 24 endpoints at FF (PHY inputs), 16 pins over the slew limit at SS, and the own skew check 100.0 ps at SS and 83.2 ps at FF. Its ECO stage, which since commit 897ffc4 first trims the tree on the extraction, stopped at the start of its repair on EST-0104 (inconsistent parasitics state); the stage's order is mended since commit a79b908, with three more faults of the stage found by trial on a stand-in database (runs/full-16.rst), but has not yet run on a routed database. Full-16's build folder then went with its machine, and run full-17 rebuilds the same RTL and flow from an empty build folder on twelve threads: through the end of its global-route stage every figure is full-16's (-47.66 ps of setup, -8.71 ps of hold), and its detailed route repeated full-16's first two passes (89,239 and 18,485 violations) before it was stopped at the start of its third, since with other work beside it the router ran into swap and would not have ended in the time left (runs/full-17.rst). Run full-15, of 3b40b87, was stopped in its detailed route (runs/full-15.rst), and run full-14, of d918e7c, at global routing (runs/full-14.rst). On the RTL of 00cb651, the latest layout, run full-11 after its ECO stage (flow of commit ebfd7e8; its records land with commit 9394c9c and later), is routed and judged by the sign-off's checks one group at a time: `drc`, `lvs`, `electrical`, `parasitics` and `rtl` pass; `slack` misses by 10.2 ps of setup and 6.1 ps of hold at SS on ten input-port endpoints, `routing` by one M3 marker, and the own skew check reads 144.0 ps against 80 ps (runs/full-11.rst); the trim of the tree that targets that skew is in the flow since commit 1d094a5, and run full-13 (flow afe07a0, whose global-route stage also repairs hold, so that the detailed router routes the hold cells) took it from an empty build folder through detailed routing (runs/full-13.rst): a clean route after eight passes, on which the sign-off's extraction reads setup -80.7 ps at 404 endpoints at SS and hold met but for -3.3 ps at two scan inputs at FF, and the own skew check 98.7 ps at SS and 97.3 ps at FF; its ECO stage has not run. No whole `make signoff` has run on the current flow. The first whole sign-off run (run full-6, flow of commit 4f714c9) judged a routed but dirty GDS: SIGNOFF FAIL, with 20 checks passing, among them the gate-level bench, the equivalence proof and the four bench goals, and routing, DRC, LVS, IR drop, slack, clocks and electrical failing on the one-pass route, with the RTL comparison open (runs/full-6.rst). The closure work since then has found the causes of the drop (runs/ir-1.rst) and of the RTL comparison's 512 differing registers (runs/rtl-1.rst), and has a layer plan that takes 44% of the global-route demand off M2, where half of the router's violations were. Run full-7 carried the fixes for the clock tree, the routing layers, the grid and the scan constraints to global routing; its global-route stage completes since commit ddde45c (runs/full-7.rst). Run full-8 built the tree again on full-7's placement and found why that tree needed 14,222 hold buffers: the kit's delay cells were barred, and thousands of scan links jumped between small leaves of the tree. With the delay cells and scan links kept inside a family of the tree, a trial needed 4,673 hold cells and met its hold margin, but its longer scan links made global routing overflow, so the links are now kept within 20 um (runs/full-8.rst). Run full-10 rebuilt the block from an empty build folder on twelve threads of an idle machine: it reached detailed routing in 80 minutes, the router finished with none of its own violations after six passes in 2 hours 44 minutes, and the RTL comparison passes on its placed database (runs/full-10.rst). No whole sign-off run has been made since full-6. The RTL is frozen at commit 00cb651 (see below). Figures come from the commit or run named in each row.

## RTL freeze

The RTL is frozen at commit cbc92cc. Later changes need a reason from a report, a review or a failing test. It replaces the freeze at commit 3b40b87 to mend the EVICT filter. At a read's completion the filter counted the beat in the head even when that beat left in the same cycle, so after a completion in a cycle in which the head was loading, the next EVICT of the group to reach the head, however much later, lost every sector, and the home kept present sectors that the far die had dropped. The freeze at 3b40b87 had itself replaced the one at 00cb651 to mend two defects: an EVICT that the requesting L2 sent while its own READ of the sector was still fetching cleared the home's presence of a sector that the RDATA then installed, so a later write was released with the far copy live; and the directory kept three invalidation tracker entries and four response-queue entries in reserve, so the tracker never filled (13 of 16 outstanding). Every layout run in runs/ up to full-13 is of the RTL of 00cb651, run full-14 is of d918e7c, full-15 of 3b40b87 and full-16 of cbc92cc.

| item | value |
| --- | --- |
| RTL commit | cbc92cc |
| synthesized cells | 120,334, with the 24 SRAMs and the PHY (run full-16); 119,722 at 3b40b87 (run full-15), 119,757 at d918e7c and 119,365 at 00cb651 |
| `INV_TRACKER_DEPTH` | 16 |
| die | 330.912 x 208.440 um (68,975 um2), unchanged from 00cb651 |
| core | 328.752 x 205.200 um, at (1.080, 2.160) |
| starting utilization | 53.2% at an aspect of 1.60 (19,887 um2 of cells), with the flow's target at 53.1% since commit 76664f0, which keeps this outline |

## Targets and results

| target | specification | measured | where |
| --- | --- | --- | --- |
| egress throughput, both L2 channels busy on both dies | at least 1.5 sectors per cycle | 1.500 without invalidations (commit 53e8552, RTL cbc92cc); 1.397 with the workload's lines in 128 sets, where presence sets take directory victims (`+workload_sets=128`, run by hand at commit b54a999, RTL 3b40b87) | bench run `workload` |
| ingress throughput | at least 1.5 sectors per cycle | 1.500 without invalidations (commit 53e8552, RTL cbc92cc); 1.500 in 128 sets (by hand at b54a999, RTL 3b40b87) | bench run `workload` |
| write-notify to invalidation flit | at most 7 cycles | 6 | bench run `latency,evict_during_read,evict_at_completion`, commit 53e8552 (RTL cbc92cc) |
| acknowledgment flit to release | at most 5 cycles | 4 | bench run `latency,evict_during_read,evict_at_completion`, commit 53e8552 (RTL cbc92cc) |
| setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack at least 0 | on full-16's clean route (RTL cbc92cc, flow 76664f0), before its ECO stage, with the sign-off's extraction: -109.9 ps at 373 endpoints in `func` at SS (-8.28 ns in all), met at TT and FF; the figures after it are of the RTL of 00cb651: on full-11 after its ECO stage (flow ebfd7e8), the sign-off with extracted parasitics: -10.2 ps at 6 endpoints in `func` at SS, all on input ports of `u_port_out1`, met at TT and FF; -25.4 ps after the clock tree, placement parasitics (full-5, repeated in full-6); on the routed GDS with extracted parasitics -104 ps at 396 endpoints (-9.69 ns in all) in `func` at SS, met at TT and FF, besides the scan inputs, which `func` times against the ports' 4 ns input budget on the 1 ns clock (-3.2 ns); on full-10's GDS after its ECO stage -293.0 ps at 3,690 endpoints in `func` at SS, met at TT and FF; on full-11's clean route, before its ECO stage, -69.6 ps at 311 endpoints; on full-13's clean route -80.7 ps at 404 endpoints | sign-off `parasitics,slack` on full-16's clean route (runs/full-16.rst); runs/full-5; sign-off run full-6 (both RTL 00cb651); `signoff run --only parasitics,slack,...` on full-10 (runs/full-10.rst); sign-off parasitics on full-11 (runs/full-11.rst) |
| hold at SS and FF | slack at least 0 | on full-16's clean route, before its ECO stage: met at SS and TT, -12.7 ps at 24 endpoints at FF in both modes, all PHY inputs from `u_egress.u_streamer.tx_flit`; the figures after it are of the RTL of 00cb651: on full-11 after its ECO stage: -6.1 ps at 4 endpoints at SS in both modes (input ports of `u_port_out1`), met at TT and FF; +5.6 ps after 10,065 hold buffers, placement parasitics (full-5); on the routed GDS -83 ps at SS (27 endpoints) and -66 ps at FF (277 endpoints), the worst from the scan inputs, in both modes; on full-10's GDS after its ECO stage -5.8 ps at SS (3 endpoints), -8.1 ps at TT (1), -31.3 ps at FF (7); on full-11's clean route -32.7 ps at SS (34) and -56.7 ps at FF (347); on full-13's clean route, with hold repaired in the global-route stage, +19.4 ps at SS and -3.3 ps at FF (2 scan-input endpoints), before any ECO | sign-off `parasitics,slack` on full-16's clean route (runs/full-16.rst); runs/full-5; sign-off run full-6; sign-off slack on full-10 (runs/full-10.rst); sign-off parasitics on full-11 (runs/full-11.rst) |
| placed cells | about 50,000, an estimate (sign-off's size bar 150,000 at synthesis) | 119,340 standard cells at synthesis, 143,058 routed, derived unit by unit from the specified storage (35,242 bits) in doc/spec.rst | runs/full-6, `flow/unit_size.py` |
| starting utilization | 53% | 53.0% | `make check-floorplan` on runs/full-5 |
| utilization after routing | at most 65% (the flow's limit) | 61.1% of the core, taps included | `make check-utilization` on runs/full-6 |
| outline aspect | 1.6:1, long south edge on the die edge | 328.752 x 205.2 um core (1.60) | runs/full-5 |
| signals on M1 to M7, M8 and M9 for power | | full-10, after its ECO stage: routed clean by the detailed router, and the sign-off's `lvs` on its GDS finds no short and no open, and its `drc` finds no marker in a rule beyond the stock blocks' on its 143 windows (the `ccb:drc` row is removed); full-6's one-pass route had 90,839 router violations, 4,664 shorts in the GDS, and 19 of the deck's rules failing | `signoff run --only drc,lvs` on full-10 (runs/full-10.rst); sign-off run full-6 (`routing`, `lvs`, `drc`) |
| SLVT share | at most 32% of cells | 10.0% of the routed netlist's standard cells | `make check-slvt` on runs/full-6 |
| clock skew across flops and the PHY clock pin | at most 80 ps | 100.0 ps at SS, 83.2 ps at FF on full-16's clean route (RTL cbc92cc) before its ECO stage, with the sign-off's extraction; the figures after it are of the RTL of 00cb651: 98.7 ps at SS, 97.3 ps at FF on full-13's clean route before its ECO stage (flow afe07a0, with the tree's trim on the global route), with the sign-off's extraction; 147.4 ps at SS, 112.5 ps at FF on full-11's clean route before its ECO stage; 224.9 ps at SS, 179.3 ps at FF on full-10's layout after its ECO stage, extracted parasitics; 132.3 ps at SS, 93.0 ps at FF (full-6); after the tree with placement parasitics 127.7 ps at SS and 115.0 ps at FF in full-7, against 161.1 and 124.2 ps for full-6's tree | `make check-skew` on full-16 (runs/full-16.rst), on full-13 (runs/full-13.rst), on full-11 (runs/full-11.rst) and full-10 (runs/full-10.rst), on runs/full-6 and on full-7's tree (runs/full-7.rst) |
| directory read, tag compare and way select in one cycle | | in one stage (D1), +31.9 ps from the macro to the D2 word | runs/real-6 |
| idle standard-cell power | at most 15% of full load | 2.5% (1.369 of 54.14 mW) at TT with extracted parasitics, an estimate where it rests on the typical-only SRAM views | `make check-idle-power` on runs/full-6 |
| static IR drop | within 3% per rail | 1.50% on VDD, 1.38% on VSS on full-10's clean route (grid of commit ac7d923); 7.53% and 7.36% in full-6; estimates, since the macros' power is taken from `power.macro_mw` | `signoff run --only clocks,electrical,ir,power -D stage=5_2_route_more` on full-10 (runs/full-10.rst); sign-off run full-6 |
| protocol models | no error, each broken rule caught | 3 models pass, 18 of 18 broken rules caught | `make model`, doc/models.rst |
| mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 19 of 20 (one more proved equivalent and replaced) | CI at commit 9404e82 (RTL cbc92cc; the same at 7daac8e, and at 6f3bc85, RTL 3b40b87); survivors: `ccb_port_out.sv:55` and `ccb_core_regs.sv:85`, as since a681e4c, and `ccb_evict_filter.sv:82`, the reset value of a group's reopen count inverted to 1, which the first beat to load into the head always counts back to 0 before any beat is checked, so no input shows it (the sign-off's proof did not decide it) |
| line and branch coverage | 90% each | 99.30% of lines, 98.81% of branches | CI at commit 9404e82 (RTL cbc92cc; the same at 7daac8e, and at 6f3bc85, RTL 3b40b87) |

## What is closed and what is open

Closed: the specification and interface manual (doc/), the protocol models, the RTL of every unit at full size (frozen at cbc92cc, after 3b40b87 and 00cb651; see RTL freeze), the PHY views, the constraints for both modes, the self-checking testbench (12 runs, two of which also carry the tests `evict_during_read`, `evict_at_completion` and `tracker_refill` of the three defects mended at the last two freezes; every run passes, all four bench figures met, mutants and coverage in CI), the floorplan, power grid, pin and macro placement, scan insertion and stitching, placement with every floorplan rule met. The flow of commit 4f714c9 ran from an empty build folder to GDS in about 3.5 hours on 12 threads with one pass of the detailed router (run full-6). The current flow adds the further routing passes and the ECO stage, and has so far run to global routing, where its repair stopped on congestion (run full-7). `make signoff` chains the flow with the whole sign-off run and the project's own checks. In the first whole sign-off run (run full-6) these checks pass: rebuilt, size, structure, design, bench, coverage, grid, equiv, placement, gatesim (24 of 24 on the synthesized and routed netlists), mutants, crossings, parasitics, corners, power, exceptions, constrained, sdc and macros. Of the own checks, SLVT share, utilization, idle power, the scan shift simulation through all nine chains and the four-state reset simulation pass on it; each own check is seen to fail on a bad case of its own (`make checks-bad`, `make scan-check-bad`, `make xcheck-bad`).

Also closed since run full-6: the hand-off views and flat timing (`make handoff`, `make check-handoff`, `make flat-timing`; since commit a289999 the Liberty views come in pairs per corner, `ccb_CORNER.lib` for setup and `ccb_CORNER_hold.lib` for hold, whose outputs' clock-to-output arcs come from the early clock arrival, and the check holds every port path to 1 ps; on full-14's clock-tree database the outputs' hold read 13.3 to 27.6 ps optimistic at SS through the setup model and within 0.005 ps through the hold model, runs/handoff-hold-1.rst; on full-6 the flat timing matches the sign-off within 0.1 ps in both modes at every corner, runs/flat-timing-1.rst), the integration notes (doc/integration.rst), the idle-power record (runs/idle-power-1.rst), the size derivation by unit (doc/spec.rst, review case R10), the static IR drop (1.50% on VDD and 1.38% on VSS on full-10's clean route, estimates, sign-off `ir`), DRC and LVS on full-10's GDS after its ECO stage (the sign-off's `drc` and `lvs` pass but for the pending rows they ask to remove, which are gone), and CI in about 20 minutes (686 s on its landing at commit 6add969, by the CI record; 1,156 s at commit 9404e82 on three cores of one machine, and 1,158 s at commit a9b2933 and 1,545 s at commit 2c75173 on three cores of its replacement beside the flow on twelve threads, clean clones, empty HOME).

Open, each with its figure in `signoff/pending` or above:
- Layout of the frozen RTL (cbc92cc). Run full-16 (flow 76664f0, twelve threads) took it from an empty build folder: synthesis to the tree in 45 minutes, with 120,334 cells and the outline of 00cb651 at a starting utilization of 53.2% (the flow's target is 53.1% since commit 76664f0, since at 53% the die came out 69,065 um2 against the goal of 69,000), a tree at -16.8 ps of setup and +7.4 ps of hold, the main global route with no grid cell over capacity, the trim leaving the clock pins 119.6 ps apart (53.1 ps from the 1st to the 99th percentile) with 2,519 delay buffers, and the repair session ending at -47.7 ps of setup and -8.7 ps of hold at 6 endpoints with 144,569 cells. The latest clock pins are flops of one request-buffer entry tree, whose leaf nets span up to 127 um for six or seven flops; a trim that left such nets uncut came out later, so the cure is in the tree's clustering. The worst setup path, from the request buffer's head select into `u_port_in0`'s skid registers, passes two hold cells of the global-route repair. Its detailed route (12 threads) was stopped at the start of its eighth pass at the end of one session, with 46 violations left; started again from the global-route database in the next, it repeated every pass's count and ended clean after ten passes (0 to 9) in 4 hours 16 minutes, with a resident peak of 48.96 GB. On the clean route (`5_2_route_more.odb`) the sign-off's `parasitics` passes, `slack` reads setup -109.9 ps at 373 endpoints in `func` at SS (-8.28 ns in all; met at TT and FF) and hold -12.7 ps at 24 endpoints at FF in both modes, all PHY inputs from `u_egress.u_streamer.tx_flit` (met at SS and TT), `electrical` 16 pins over the 320 ps slew limit at SS (worst 342.1 ps), and `clocks` 141 of 37,228 clock pins over the 60 ps clock slew limit at TT (worst 110.84 ps); the own skew check reads 100.0 ps at SS and 83.2 ps at FF, from a `u_atomic` flop to the entry flops of `u_ingress.u_request_buffer.g_entry[8]`. The worst setup path, head select to `u_port_in0`'s skid registers, is launched 74 ps after its capture clock, through six delay buffers of the balance after the tree, and spends about 480 ps in a chain of five placement buffers on the select's fan-out and 257 ps in two hold cells. Since commits 897ffc4 and 3c8b8ce the ECO stage first trims the tree on the sign-off's extraction (`flow/ccb/eco_clock.tcl`): stronger cells above the late pins and delay buffers before the early ones, inside a 70 ps band; in a reading session on this clean route it took the slow corner's spread from 100.0 to 69.6 ps with 77 stronger cells and 16 delay buffers, timed before its changes are legalized and routed. The ECO stage's first start on this clean route stopped at its repair on EST-0104, since the estimate was set before the trim; since commit a79b908 the trim runs inside an incremental global route with no estimate set, and the SPEFs are read again without the trim's nets, which keep their new route's estimate. On a stand-in (full-17's trimmed global route with the estimate written as SPEF) the mended stage runs through the trim and into the repair with no EST- error; the same trials found that the trim's script overwrote the stage's record of its cells (every cell would have been unlocked and rerouted), that a pin connected again after a change outside the incremental route does not get its net rerouted, and that the tree's net names keep backslashes; each is mended (runs/full-16.rst). The build folder went with the machine, and run full-17 repeats full-16 from an empty build folder: identical through the global-route stage and the first two passes of its detailed route, which was then stopped (runs/full-17.rst). Timed at TT with the global route's estimate, 76 of full-17's 91 clock pins over the sign-off's 60 ps slew are on nets of the global-route trim's `BUFx4` delay buffers, which drive 7 to 18 flops each; since commit 309517a the ECO trim ends with a step that gives such drivers stronger cells while the pins stay in its band (on the stand-in, 464 pins over 72 ps at SS before and 33 on six long-wire nets after), which leaves the slow far pins of long leaf nets open. The whole ECO session then ran on full-17's global-route database with the estimate in place of an extraction (runs/full-17.rst): to its end, with setup repaired to -21.3 ps and hold to +12.4 ps, short of its margins, and it showed that the trim's delay buffers were left without a supply net, which the stage now connects and checks (commit 2cdcc37). The ECO stage, the GDS, the sign-off and the hand-off views of this RTL have not run. Runs full-15 (of 3b40b87, stopped in its detailed route) and full-14 (of d918e7c, stopped at global routing) are recorded in runs/. Every other layout figure in this README is of the RTL of 00cb651.
- Detailed routing and the ECO stage. Run full-10 (flow 6c9531d, twelve threads, idle machine) routed clean: the router's six passes took 2 hours 44 minutes and left none of its violations (61,881 after the first), with a peak of 47.7 GB, and the sign-off's routing check passes on that route (runs/full-10.rst). Its ECO stage, with the flow of commit 2ed8ee0 on the repaired database, completed: the route after the repair left none of the router's violations after seven passes in 2 hours 19 minutes (peak 47.8 GB, up to 6.3 GB in swap), and the GDS followed. On that GDS the sign-off's `lvs` finds no short and no open, and the own checks give 224.9 ps of clock skew at SS and 179.3 ps at FF (a miss; see Clocks below), 9.0% SLVT and 62.2% utilization (runs/full-10.rst); on the same layout the sign-off's `drc` passes but for the row it asks to remove, `slack` reads -293.0 ps of setup at SS in `func` and -31.3 ps of hold at FF, and `electrical` 291 pins over the slew limit at SS; its `clocks` and `routing` results were lost with the machine before they were read (runs/full-10.rst). Three faults of the stage were found and fixed: its extraction rewrote the route that it then saved (odb's wire ordering), and crashed in four of seven tries, so the repair now reads the sign-off's own extraction (commit da904b9); and the router stopped five times, each time in the third pass of a start, on a pin whose kept wire a work area holds without any of the pin's access points (DRT-1231). The router's work areas are boxes of whole global-routing cells, and each stopping pin is met on a grid line with its access point beyond it, 3 units away or on the other leg of a scan enable. Since commit 2ed8ee0 the stage routes such nets anew, 3,164 on full-10's repaired database with all five stopping nets among them, and a stop still restarts the route (commits 7b971ec to 2ed8ee0); the list of commit 95cb7cc, from the distance to the access point, had missed the fifth. Each of the ECO route's first three passes reworks the whole die, 36 to 48 minutes each on twelve threads, and peaks at 47.8 GB with up to 6.6 GB in swap.
- Global-route hold: since commit afe07a0 the global-route stage repairs hold after the trim, with the port budgets read again from the trimmed tree and the ECO stage's 15 ps margin, so that the detailed router routes the hold cells in its own schedule; in full-11 the ECO stage placed 2,139 hold buffers and its route of 17,488 nets took 2 hours 25 minutes. In run full-13 the stage's repair session took 41 minutes: 1,228 slew buffers, setup to -41.5 ps at global route, and hold from -34.4 to +6.5 ps with 5,608 delay cells, 4,084 of them on scan inputs, with no grid cell over capacity after it (runs/full-13.rst). Before: in full-10 the slew repair in the global-route stage made the incremental route reroute 452 clock nets round the crowded north band, which took hold from -59 to -113 ps at global route. That repair is now left to the ECO stage, and the stage then ends at -49.0 ps of setup and -59.2 ps of hold (307 endpoints) with global-route parasitics; the hold misses left come from clock nets that the main route already took round the band (runs/full-10.rst).
- Electrical: closed on full-11 after its ECO stage: the sign-off's `electrical` check meets every slew and capacitance limit on the final database (runs/full-11.rst), and the `ccb:electrical` row is removed. Before: on full-10's clean route, before the ECO stage, 142 pins over the 320 ps slew limit at SS (worst 614 ps) and one driver over its capacitance, left by the global-route stage to the ECO stage (sign-off `electrical` on `5_2_route_more`, runs/full-10.rst); after the ECO stage 291 pins at SS (worst 736 ps) and 16 to 17 drivers over their capacitance (worst 36.5 fF against 23.04); full-6 had 3,659 at SS.
- Timing after routing. On full-10's clean route, before the ECO stage, the sign-off's own extraction and timing (`signoff run --only parasitics -D stage=5_2_route_more`) read setup -84.7 ps at 417 endpoints in func at SS and hold -110.5 ps at 953 endpoints at FF (-93.6 ps at SS), equal to the flow's extraction; the ECO's repair on those parasitics reaches +1.3 ps of setup against its 10 ps margin and adds 2,013 hold buffers (runs/full-10.rst). After the ECO's route the sign-off reads -293.0 ps of setup at 3,690 endpoints in func at SS (-319.3 ns) and hold -5.8 ps at SS and -31.3 ps at FF at 3 and 7 endpoints: the stage cleared the hold misses but lost 208 ps of setup (runs/full-10.rst). The likely cause was found in full-11: the repair session read the SPEF but set no source of estimates, so the resizer timed every net it changed by the kit's empty wire-load models (EST-0027) and its new buffers looked free of wire. Since commit 7ab3a13 the global route's estimate is set first. On full-11's clean route that repair met its setup margin (+10.2 ps) and inserted 2,139 hold buffers without meeting hold at `u_response_path.hold_beat` (-32.4 ps, behind the latest clock branch), and since commit c70baa9 leaves the few grid cells that its incremental route ends over to the detailed router. Run again on full-11 (flow ebfd7e8), the stage completed: repair 65 minutes (hold to -8.5 ps in its own view), ECO route clean after seven passes in about 2 hours 25 minutes, and the sign-off then reads setup -10.2 ps at 6 endpoints and hold -6.1 ps at 4 endpoints, all at SS and all on input ports of `u_port_out1`, whose budget counts from a clock pin on the late entry-tree branch, 73 ps after the capturing flop's clock; TT and FF are met (runs/full-11.rst). Full-6's one-pass route had read -104 ps and -83/-66 ps.
- Run time and memory. On the frozen RTL (runs full-16 and full-17, twelve threads), synthesis to the end of the global-route stage takes about 2 hours, and the detailed route 4 hours 22 minutes on an idle machine (full-16) over ten passes, at a resident peak of about 49 GB with some swap, so that the router slows when anything of size runs beside it (full-17's second pass took 88 minutes against 54). With the ECO stage (about 3 hours 40 minutes in full-11), the GDS and the whole sign-off, a rebuild from an empty build folder takes about 11 hours; each stage saves its database and a stage is redone only when its inputs change, so the rebuild runs in parts. In run full-13 (flow afe07a0, twelve threads, idle machine) synthesis to the tree took 44 minutes, the global-route stage 79 (main route 33, trim 5, repair 41), and the detailed route 3 hours 6 minutes, 25 minutes more than full-11 for the 6,831 cells that the global-route stage now adds, most of them hold cells that the ECO stage no longer has to place. The router peaked at 47.8 GB by its own count and 49.0 GB resident, with 6.0 GB in swap while nothing else ran, so the detailed route at this size does not fit 48 GB without swap (runs/full-13.rst). The whole `make signoff` from an empty build folder has not run to its end on the current flow, and on the stage times measured it does not fit 7 hours: synthesis to global route 61 minutes and detailed route 2 hours 41 minutes in full-11 (80 minutes and 2 hours 44 minutes in full-10, whose global-route stage also repaired slew), the ECO stage about 3 hours 40 minutes in full-11 (sign-off parasitics 12 minutes, repair 65 with its 38-minute hold repair, pin list 7, route about 2 hours 25 minutes over seven passes), then the final report, GDS and the whole sign-off, which took 3 hours 11 minutes in full-6 with the RTL comparison alone 2 hours 13 minutes (31 minutes on full-11's repaired netlist; runs/full-6.rst, runs/full-10.rst, runs/full-11.rst). Running the ECO route's passes one at a time, one incremental pass followed by the marker-driven ones, saved no time on a test design, since a marker-driven pass with more than 100 markers also works the whole die (runs/full-11.rst).
- The comparison with the RTL (`ccb:rtl`) on full-10's placed database proves 37,043 of 37,059 registers' next states equal to the RTL, with the other 16 (response header queue bits) shown equal over 64 random runs of 20,000 cycles, which the check accepts. The 512 differing registers of full-6 came from a flop that synthesis merged with another in the egress group queue (runs/rtl-1.rst), kept apart since commit 6ff3a11. On full-11's netlist after its ECO repair, the netlist that its ECO route wires, the check passes all 7 items in 31 minutes, with 16 of 114,564 compare points resting on random cycles (`signoff run --only rtl -D stage=5_3_eco_repair`, runs/full-11.rst); a GDS that passes the whole sign-off still needs its own run.
- Clocks: the global route foretells the extracted clock arrivals of full-11 within 5.2 ps (one sigma, after a common 30 ps), while the balance's placement estimate misses them by 13.4 ps and puts the wrong branches last: the latest are the gated entry trees of the ingress buffers and the response path, whose inner nets span up to 150 um and route at about 2.8 times their pin box in the crowded north of the die. Between the 1st and 99th percentile the extracted arrivals span 87 ps against the balance's 51.5 ps. Since commit 1d094a5 the global-route stage trims the tree on the global route's own parasitics, in a session of its own after the main route (`flow/ccb/grt_clock.tcl`): tree nets whose sinks spread by more than 25 ps are cut into groups of at most 60 um on strong buffers, the drivers of late pins get the strongest buffer, and early pins get delay buffers. In run full-12 this took the clock pins' spread at global route from 135.8 to 71.0 ps (1st to 99th percentile 77.9 to 51.4 ps) with 200 cut buffers, 17 resized drivers and 730 delay buffers, and hold at global route from -59.2 to -34.4 ps; scaled by full-11's ratio of extracted to global-route spread that is about 77 ps extracted, an estimate until full-12 is routed and extracted (runs/full-12.rst). Run in the main route's session, the same trim's incremental routes ended over capacity and made the tree later (829.6 ps latest pin), which is why it has a session of its own. Repeaters every 60 um on the tree (trial B) made the spread worse (runs/full-11.rst). Earlier: 224.9 ps of skew at SS and 179.3 ps at FF on full-10's layout after its ECO stage, 128 ps of it between the 1st and 99th percentile of the arrivals and the latest 37 pins on the ingress request-buffer leaves that the global-route hook of 6c9531d detoured (runs/full-10.rst); 132.3 ps of skew at SS in full-6 against 80 ps, clock slew over 60 ps at 129 flops, and 56 port registers more than 50 ps from the mean arrival. Full-7's balanced tree spans 60 ps at the slow corner when it is balanced, and it needed 14,222 hold buffers (runs/full-7.rst). The tree's cells are kept from repair since commit 90d0254. On full-6's extracted database the balance's M5 clock-wire estimate follows the extracted arrivals within 9 ps rms, and the own check's placement estimate (the platform's clock wire) overstates the spread by a quarter, so the 120 to 131 ps that it gives for full-8's trees is not the extracted figure; on trial B's tree the M5 estimate spans 62.1 ps over the flops, an estimate until a routed tree is extracted (runs/full-8.rst).
- Run full-11 (flow of commit 1982da0, the first whole run with the global-route hook of 50cc9d9) rebuilt the block from an empty build folder on a new machine, since full-10's build folder went with the old one: synthesis to global route in 61 minutes, and a clean detailed route after eight passes in 2 hours 41 minutes (peak 47.8 GB). The sign-off times that clean route at -69.6 ps of setup (311 endpoints) in func at SS and -56.7 ps of hold at FF (347 endpoints), against -84.7 ps and -110.5 ps (953) on full-10's clean route, and the own skew check reads 147.4 ps at SS and 112.5 ps at FF. The sign-off's `clocks` check on it passes the port registers and finds clock slew over 60 ps at TT at 32 pins (worst 195.7 ps), and `electrical` finds 228 slew pins at SS. Its ECO stage then completed (see Timing after routing). On the final database and GDS the sign-off's `drc`, `lvs` and `electrical` pass, the RTL comparison passes on the repaired netlist, `routing` finds one M3 corner-spacing marker between a port clock leaf and a scan-enable net that the router did not count (row `ccb:routing`), and the own skew check reads 144.0 ps at SS and 109.9 ps at FF; its `clocks` check was still running at this commit and is not read (runs/full-11.rst).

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

It runs the sign-off command on the RTL and the bench with coverage and mutants (`signoff run signoff/ccb.toml --only lock,design,bench,coverage,mutants`) beside the flow up to legal placement on a fresh build folder, then the early sign-off on the placed database (constraints and taps in both modes) beside the floorplan rules check (`make check-floorplan`) and the grid check. It takes the machine it runs on: 8 sign-off jobs beside 4 flow threads, then 8 for the early run. On clean clones with an empty HOME it passed in 1,037 s at commit 6f3bc85 on four cores beside a global route on twelve, in 1,075 s at commit afe07a0 on three cores beside a detailed route on twelve, in 1,277 s (21.3 minutes) at commit 2f0e8ed on an otherwise idle machine, and in 1,408 s at commit cfa18c9 beside a global route and a pin-access step; with four threads it took 24 to 27 minutes (commits f0f8a22 to 72c32d1). `make signoff` rebuilds the block from an empty build folder to GDS (`make synth floorplan place cts grt route route-more eco final gds` are its stages: the detailed router runs its whole schedule in the route stage, since it cannot resume, the further passes run only on a route left with violations, and the ECO stage repairs the routed database against the sign-off's own extraction of it (`signoff run --only parasitics`), routes the changed nets anew with those whose kept wire meets a pin away from its access point, and fills), runs the whole sign-off (`signoff run signoff/ccb.toml --record`, 12 jobs) and then the own checks (`make checks scan-check xcheck`); it takes hours and runs outside CI. Other targets: `make handoff` (GDS, abstract LEF, Liberty at SS, TT and FF for setup and for hold, netlists, SPEF and mode SDCs under `build/handoff`), `make check-handoff` and `make check-handoff-bad` (the views read back), `make flat-timing` (both modes at SS, TT and FF from the routed database), `make layout-png` (the picture of a stage's database), `make early`, `make bench`, `make lint`, `make checks-bad`, `make scan-check-bad`, `make xcheck-bad`, `make model` (protocol models, outside CI, about three minutes), `make views` (PHY views). Every result goes under `build/`, which is never committed.

The project needs these installed tools: the `signoff` command, which is the project's sign-off and is configured in `signoff/ccb.toml`; OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform; Yosys with `read_slang`; Verilator; Icarus Verilog; KLayout with its Python module; rumur, from Debian's packages, for the protocol models; and jemalloc (Debian's libjemalloc2), which the detailed router runs with, since with the C library's allocator its memory outgrows the machine.
