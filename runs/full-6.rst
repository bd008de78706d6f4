full-6: the first routed GDS and the first whole sign-off run
===============================================================

The flow of commit 4f714c9 (RTL 00cb651) rebuilt ``ccb`` from an empty build folder to GDS in an exact copy of that commit (``make grt``, then ``make gds``, 12 threads), and the whole sign-off then ran on that GDS: ``signoff run signoff/ccb.toml -j 10 --record -v``, every check in both modes. The project's own checks ran beside it (``make own-checks``). The machine was new, so nothing was reused from earlier runs.

Flow
----

Up to global routing the run repeated full-5 exactly, as the flow is the same and runs repeat at a fixed thread count: 119,365 cells at synthesis, all six floorplan rules met, and after the clock tree -25.39 ps setup and +5.57 ps hold with 10,065 hold buffers. Global routing had no overflow, at 35.5% usage and 2.04 m of wire.

========================  =========  ==========================================================
stage                     minutes    note
========================  =========  ==========================================================
synthesis                 6.5
floorplan                 2.3
placement                 24.3       global placement 14.2, detailed placement 6.6
clock tree and repair     25.8       repair 15.3
global route              21.0       8 of 12 threads busy on average
detailed route            115        one pass (``DETAILED_ROUTE_END_ITERATION = 0``), 103 of it in the router
fill, final report, GDS   16.3       the final report (extraction, drop analysis) 14.2
========================  =========  ==========================================================

Detailed route
--------------

The router's one pass took 103 minutes on 12 threads, against 74 to 82 in full-3, and peaked at 47.8 GB with 1.6 GB in swap; the last two of the four checkerboard groups were the slowest (21 and 38 minutes). It left 90,839 violations, against 96,713 after full-3's first pass on the earlier tree, at 1.72 m of wire and 2.10 million vias::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0   1611      0    751      0    129      0     19      0
    EOL                  0      0   4702      0   1213      0    950      0     61      0     22      0      0
    Metal Spacing      975      0   2379      0   3774      0   2121      0    307      0     86      0      1
    Recheck             61      0  12263      0   8585      0   2410      0    453      0    114      0      8
    Short                0      2   9449    502   2487     71   2218     84    312     28    326      9      2
    eolKeepOut           0      0  23166      0   4322      0   4471      0    301      0     69      0      3
    [INFO DRT-0267] cpu time = 19:25:57, elapsed time = 01:43:02, memory = 3000.83 (MB), peak = 47821.80 (MB)

Half of them lie on M2, where global routing had put 47.8% of the track capacity against 25.9% on M5 and 2.8% on M7 (the platform's flat 0.25 adjustment on every layer). The routed database is therefore dirty by design of this run: it is the database that the sign-off below judges.

The flow's final report found every supply shape connected and estimated 20.7% drop on VDD and 22.6% on VSS at the slow corner, with its own placement of the supply points; the sign-off's ``ir`` check below is the measure.

Own checks
----------

``make own-checks`` ran on the routed database, its netlist and the final report's SPEF, beside the sign-off run:

=================  ===========================================================================================
check              result
=================  ===========================================================================================
clock_skew         FAIL: 132.3 ps at SS and 93.0 ps at FF across 37,039 flop clock pins and the PHY clock pin, against 80 ps; the earliest flops are on the egress and output-port branches, the latest in the ingress request buffer
slvt_share         PASS: 10.0% (14,310 of 143,058 standard cells; 4.19% with taps, fill and decap)
utilization        PASS: 61.1% of the core against the flow's limit of 65%, 8.1 points above the starting 53%
idle_power         first attempt could not run (see below); after the fix, PASS: idle 1.369 mW is 2.5% of the full load's 54.14 mW, standard cells at TT
scan shift         PASS: all 9 chains (8 of 4,629 or 4,630 flops on ``clk``, 113 flops on ``pclk``) shift a 64-bit pattern through, in a simulation of the 50,418 cells that reach a scan output
xcheck             PASS: no control output unknown after reset, in the four-state RTL simulation
=================  ===========================================================================================

::

    slow: clk, 37,039 pins, skew 132.3 ps, earliest 487.6 ps at u_port_out0.out_data[319]$_DFF_P_/CLK, latest 619.9 ps at u_ingress.u_request_buffer.g_entry[12].entry[59]$_DFF_P_/CLK
    slow: PHY clock pin u_phy/clk at 610.0 ps
    fast: clk, 37,039 pins, skew 93.0 ps, earliest 292.8 ps at u_egress.u_response_sectors.g_entry[3].entry[230]$_DFF_P_/CLK, latest 385.8 ps at u_ingress.u_request_buffer.g_entry[12].entry[59]$_DFF_P_/CLK
    fast: PHY clock pin u_phy/clk at 373.9 ps

The idle-power check could not run at first, for two faults of its own. It had a model only of the synthesized ``ICGx1_ASAP7_75t_R`` clock gate, while the unit gates are ``ICGx4_ASAP7_75t_L`` since commit ccd6c93; and it counted every driver without parasitics as missing, 1,828 here (1.28% of the cells, over its 1% bound), all of which drive no load: 1,698 dummy loads of the clock tree, 120 unread read-data outputs of the tracker and atomic macros and 10 unread input ports. Commit f9135d2 gives every ICG drive the same latch model and counts only loaded drivers. On a copy of the check's bad case whose SPEF lacks one loaded net the check still stops (``the parasitics miss 1 loaded drivers``), and ``make checks-bad`` still sees all four own checks miss on their bad cases.

Before the run, the RTL comparison was tried on the placed database alone (``signoff run -D stage=3_place --only rtl``, 96 minutes), to see what keeping the reset registers apart had changed: see ``rtl`` below.

Sign-off
--------

``signoff run signoff/ccb.toml -j 10 --record -v`` ran every check, in both modes, on the GDS, the routed database, its netlist and the synthesized netlist, and took 3 hours 11 minutes, at most 17.5 GB. Its verdict::

    SIGNOFF FAIL ccb (not signed off): 20 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical; open: rtl; not applicable: lock, frozen, antenna, levels, faults, record

The run judged the commit's own open items, in which only ``ccb:rtl`` stood; every failed check now has its row in ``signoff/pending``. The copy of the commit stood outside the project's checkout, so ``lock`` had nothing to compare with (N/A); in the checkout, ``signoff run signoff/ccb.toml --only lock`` passes. ``--record`` wrote the run's 23 main figures to ``runs/signoff.csv``, against which later runs are held.

The copy of the commit stood outside the project's checkout, so ``lock`` had nothing to compare with (N/A); in the checkout, ``signoff run signoff/ccb.toml --only lock`` passes.

=============  ==========  ==============================================================================================
check          result      finding
=============  ==========  ==============================================================================================
rebuilt        4 of 4      the committed PHY views equal those just built
size           2 of 2
structure      7 of 7      the listed constant outputs (6) and unread inputs (10) only
design         14 of 14
bench          16 of 16    every bench run passes on the RTL; the four bench figures are met
coverage       3 of 3      99.28% of lines and 98.76% of branches
grid           7 of 7      every supply pin on its net, both nets in one piece and fed
equiv          6 of 6      the routed netlist, with scan_en low, is proved equal to the synthesized one
placement      4 of 4
gatesim        24 of 24    the bench on the synthesized and the routed netlists, from three random starts and all ones
mutants        2 of 2      the same two survivors as in CI (``u_port_in1.in_valid`` stuck at 1 in a clock-gate enable; a reset constant in ``u_core_regs``)
crossings      8 of 8
parasitics     3 of 3
corners        11 of 11
power          4 of 4      192 mW at TT on the ``workload`` run, an estimate: the macros' power is only what their views and ``power.macro_mw`` give
exceptions     3 of 3
constrained    19 of 19
sdc            23 of 23
macros         19 of 19
rtl            5 of 6      every output (746), macro input (2,687), clock and reset (37,110) proved equal to the RTL; 512 registers' next states differ, all the bits of ``u_egress.u_streamer.tx_flit``, and 194 are undecided
lvs            6 of 7      4,664 shorts and no open; every port labelled, every well tapped, the GDS's cells and wires those of the database
drc            3 of 22     19 rules fail, 1,795 markers on 143 of the 714 windows; 73,486 markers more lie in 18 rules that stock blocks break too, which are not judged
electrical     7 of 13     slew over 320 ps at 3,659 pins at SS (worst 376 ps), 12 at TT, 16 at FF
slack          27 of 36    see below
clocks         13 of 16    clock slew over 60 ps at TT at 129 flops (worst 135.5 ps); 56 of 2,137 port registers more than 50 ps from the mean arrival at SS
ir             0 of 2      7.53% drop on VDD and 7.36% on VSS, worst at ``u_req_tracker.g_ram[0]`` on the south edge, against 3%
routing        4 of 44     11,780 shorts and 63,328 markers of the technology LEF's rules (22,887 end-of-line keep-out on M2, 9,297 shorts on M2), no open, no wire above M7
goals          4 of 4      the four bench figures: 1.5 and 1.5 sectors a cycle, 6 and 4 cycles
levels         N/A         no hardened block
faults         N/A         no project fault is listed
record         N/A         the figures were written, not compared
antenna        N/A         the kit has no antenna rules
frozen         N/A         nothing is frozen
=============  ==========  ==============================================================================================

Timing with extracted parasitics, from the sign-off's own reports of the flat layout (``timing/MODE/CORNER/sta.tsv``, ``setup.rpt``, ``hold.rpt``):

=====================  ==================================================================================================
item                   finding
=====================  ==================================================================================================
setup, func, SS        -3.20 ns at 8 scan-input endpoints, and -104 ps at 396 others (-9.69 ns in all), the worst from ``u_ingress.u_request_buffer.head_select[18]`` to the ingress port's data register ``u_port_in0.skid_data[83]``
setup, func, TT, FF    only the 8 scan-input endpoints
setup, shift           met at every corner
hold, both modes       -83 ps at SS (27 endpoints), -69 ps at TT (51), -66 ps at FF (277), the worst from the scan inputs; at FF 268 are on other paths: scan links, macro inputs and D pins
=====================  ==================================================================================================

The func mode timed the scan inputs against their 4 ns input budget on the 1 ns clock, while the flow's own SDC gave them a full false path, which also left their hold unrepaired::

    Startpoint: scan_in_clk2 (input port clocked by clk)
    Endpoint: u_request_path.reduce_beat[288]$_DFF_P_
                                  4.0000    4.5490 ^ input external delay
        9.6652    0.0801    0.0543    4.6063 ^ scan_in_clk2_buffer/Y (BUFx2_ASAP7_75t_R)
                        0.0816    0.0065    4.6127 ^ u_request_path.reduce_beat[288]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           -3.2023   slack (VIOLATED)

Commit 3d26e20 keeps the hold check of the scan inputs in the flow and drops only their setup check in the flow and in func, with scan_en held low there and the ``equiv`` proof above as the reason. ``signoff run --early`` on this run's placed database then passes ``exceptions`` (3 of 3), ``constrained`` (19 of 19) and ``sdc`` (23 of 23). No flow has been run with it yet.

The worst setup paths apart from the scan inputs, and most of the slew and clock-slew misses, lie where the detailed router's first pass leaves detours and shorts, and no repair follows the route yet (global routing skips its incremental repair, and the routed database gets no ECO so far).

The rtl check needed 133 minutes here. On the placed database alone (``-D stage=3_place --only rtl``) it had found 17,770 differing registers and 64 RTL registers without a partner, among them the directory banks' ``bypass``, ``d2_replace`` and ``queue_head``; on the routed netlist, with the same RTL and synthesis, only the two low bits of ``resp_free`` stay without a partner (synthesis drops them, as only ``resp_free >= 4`` is read) and only ``tx_flit`` differs. Why the same synthesis matched so differently on the two databases was not looked into.

Not judged: the PHY and the SRAMs inside (black boxes taken as their LEF pins, typical-only SRAM timing views, so paths that touch them are estimates).
