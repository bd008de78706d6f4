Run full-13
===========

Run full-13 builds ``ccb`` from an empty build folder on a new machine at commit 681fe27 (RTL 00cb651) through the clock tree, then from commit afe07a0 on, with ``make cts``, ``make grt`` and ``make route`` at ``FLOW_THREADS=12`` in a copy of each commit. It is the first run whose global-route stage repairs hold, after the clock tree's trim and with the port budgets read again from the trimmed tree, so that the detailed router routes the hold cells in its own schedule instead of the ECO stage rerouting them.

Stage times
-----------

===================  ==========  =======================================================
stage                minutes     note
===================  ==========  =======================================================
synthesis            4.2
floorplan            1.8
placement            18.4
clock tree           19.5        the same tree as full-11 and full-12: 3,901 hold buffers, -32.35 ps setup and +9.47 ps hold
synthesis to tree    44.2        wall clock of ``make cts``, idle machine
main global route    32.6        no grid cell over capacity
clock trim           5.2         the same trim as full-12 (below)
global-route repair  41.0        slew 1,228 buffers, setup 447 resized cells, hold 4,202 buffers in about 28 minutes
===================  ==========  =======================================================

The flow repeats exactly at a fixed thread count: synthesis, placement, the tree, the main route and the trim gave the same figures as full-11 and full-12.

Global-route stage
------------------

The trim did what it did in full-12 (37,040 clock pins, 92 nets cut with 200 buffers, 17 drivers resized, 730 delay buffers)::

    clock trim at global route: 37040 pins, min 530.8, p1 541.8, median 571.1, p99 619.7, max 666.6 ps; p1 to p99 77.9 ps
    clock trim round 3: 37040 pins, min 548.1, p1 553.5, median 575.9, p99 604.9, max 619.1 ps; p1 to p99 51.4 ps

The repair session (``flow/ccb/grt_repair_stage.tcl``) first reads the flow's constraints again, so that the port budgets count from the clock pin at the mean arrival of the trimmed tree. With them the worst setup before any repair read -128.5 ps, against -88.4 ps in full-12's trial C5 with the budgets of the tree stage. Then::

    [INFO RSZ-0034] Found 711 slew violations.
    [INFO RSZ-0038] Inserted 1228 buffers in 635 nets.
        final |       2 |     447 |        0 |      0 |     0 |    -0.0% |  -39.107 |   -17749.1 |    -2303.9 |    206 | u_inv_tracker.waiting\[7\]$_SDFF_PP0_/D
    [INFO RSZ-0046] Found 5127 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4202 hold buffers.
    worst slack max -41.52
    worst slack min 6.52
    tns max -2583.38

Hold repair started at -34.4 ps and ended at +6.5 ps against its 15 ps margin; the last endpoints (``u_response_path.hold_beat``) could not reach the margin without losing setup. The incremental route after the repair ended with no grid cell over capacity. 29 pins are still over the slew limit at SS (worst 624 ps, at the inputs of two buffers from the placement stage's repair), which the ECO stage repairs on extracted parasitics.

The database holds 5,608 more cells named for hold repair after the session than before it (5,599 of them HB4xp67, 9 BUFx2), against the 4,202 that ``RSZ-0032`` reports, and 307 wire and 921 slew buffers. Counted by the pin that each drives, 4,084 of the hold cells feed a scan input (``SI``), so most of the hold work is on the scan links between flops whose clock pins the trim moved apart; by unit the most are in the egress (1,370) and ingress (1,200) class buffers. The design has 141,230 cells after the stage, 6,831 more than full-12's global route.

=======================================  ================  ================  ================
figure at global route (SS, ps)          full-11           full-12           full-13
=======================================  ================  ================  ================
latest less earliest clock pin           135.8             71.0              71.0
worst setup after the stage's repair     -49.0 (243)       -40.7 (223)       -41.5
worst hold                               -59.2             -34.4             +6.5
hold buffers added in the stage          none              none              4,202
cells                                    133,470           134,399           141,230
=======================================  ================  ================  ================

Detailed route
--------------

The router, under jemalloc on twelve threads on an otherwise idle machine, reached none of its own violations in its eighth pass, after 3 hours 6 minutes for the whole stage (pin access included), against 2 hours 41 minutes and eight passes in full-11. The route holds 1,744,519 um of wire and 2,025,761 vias (full-11: 1,733,522 um and 1,907,552 vias).

=====  ==========  ==================  ==========
pass   violations  minutes (full-13)   full-11
=====  ==========  ==================  ==========
0      78,872      39.2                63,794
1      14,945      53.9                10,009
2      12,426      43.1                7,671
3      974         25.0                309
4      209         7.5                 20
5      116         6.7                 10
6      6           3.4                 10
7      0           1.9                 0
=====  ==========  ==================  ==========

The 6,831 cells that the global-route stage added, most of them hold cells, cost the router about 25 minutes, mostly in its first three passes. The ECO stage should now have few hold cells to place, which is where the time is meant to come back; that is not measured yet.

The router's memory peaked at 47.8 GB by its own count and 49.0 GB of resident memory by ``time -v``, in the first two passes, with up to 6.0 GB in swap at 00:18, when nothing else ran on the machine. A machine with 48 GB and no swap would have stopped this route, so the bound that the release run must fit 48 GB without swap is not met by the detailed route at this size. As in full-11 the memory rises inside each quarter of a pass and falls at its end (17.8, 34.3, then 11.1 GB at 10, 20 and 30% of the first pass), so it follows the quarter's number of work areas, not the thread count.

Timing on the clean route
-------------------------

The further-passes stage passed the route on, and the ECO stage's first step, the sign-off's own extraction (``signoff run signoff/ccb.toml --only parasitics -D stage=5_2_route_more -j 12``, 737 s), passed its three items and timed the route in both modes at SS, TT and FF. From its timing tables (``timing/<mode>/<corner>/sta.tsv``), against full-11's clean route:

=======================================  ========================  ========================
figure on the clean route (extracted)    full-11                   full-13
=======================================  ========================  ========================
setup, func, SS                          -69.6 ps (311)            -80.7 ps (404), -7,120 ps in all
setup, TT and FF                         met                       met (+111.0 and +190.2 ps)
hold, SS                                 -32.7 ps (34)             +19.4 ps
hold, TT                                 not recorded              +9.2 ps
hold, FF                                 -56.7 ps (347)            -3.3 ps (2), both modes
=======================================  ========================  ========================

Endpoint counts are in brackets. The hold repair in the global-route stage did what it was put there for: hold is met at SS and TT and misses at FF only on two scan-input endpoints (``scan_in_clk4`` to ``u_ingress.u_request_buffer.g_entry[12].entry[194]``), so the ECO stage has almost no hold cells to place. Setup is 11 ps worse than full-11's clean route; the worst path runs from ``u_ingress.u_response_buffer.head_select[0]`` to ``u_response_path.hold_beat[222]``, the same read path that the ECO stage met in full-11 with its full setup repair. The ECO stage itself was not run in this session.

Clock skew on the clean route
-----------------------------

The own check on the same extraction (``make check-skew CHECK_SKEW_DB=.../5_2_route_more.odb CHECK_SKEW_SPEF=.../SS.spef``, and again with ``FF.spef``, which gave the same figures, since the sign-off writes the same wire capacitance, 332.0 pF, for every corner)::

    slow: clk, 37,040 pins, skew 98.7 ps, earliest 508.6 ps at u_atomic.g_key[10].line[29]$_DFF_P_/CLK, latest 607.2 ps at u_port_in1.skid_data[283]$_DFF_P_/CLK
    slow: PHY clock pin u_phy/clk at 570.0 ps
    fast: clk, 37,040 pins, skew 97.3 ps, earliest 300.1 ps at u_atomic.g_key[10].line[29]$_DFF_P_/CLK, latest 397.4 ps at u_port_in1.skid_data[283]$_DFF_P_/CLK
    FAIL clock_skew: clk skew 98.7 ps at slow and 97.3 ps at fast

The trim took the extracted skew from 147.4 to 98.7 ps at SS and from 112.5 to 97.3 ps at FF against full-11's clean route, still over the 80 ps limit. The latest pin at 607.2 ps is close to the global route's figure for the latest pin after the trim (619.1 ps), but the earliest, at 508.6 ps, is 39.5 ps before the global route's earliest (548.1 ps), so the estimate of about 77 ps made from full-12's global route did not hold at the early end. Why the ``u_atomic`` key flops come out early on the extracted route was not traced in this session.

What was not run
----------------

The ECO stage's repair and route, fill, GDS and the rest of the sign-off were not run on full-13 in this session. Its databases up to ``5_2_route_more.odb`` and the sign-off's SPEF are kept in the build folder, so that the next start goes on with the ECO repair.
