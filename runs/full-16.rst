Run full-16
===========

Run full-16 builds ``ccb`` from the RTL frozen at commit cbc92cc, which mends the EVICT filter's count at a read's completion, with the flow of commit 76664f0 (the trim bounded at the median as in full-15, and a starting utilization of 53.1%). It ran ``make synth`` to ``make grt`` and then ``make route`` at ``FLOW_THREADS=12`` in the main checkout, on an idle machine apart from the reading sessions and the CI run named below. Every stage was redone, since the synthesized netlist changed.

Outline
-------

Synthesis gives 120,334 cells and 19,887 um2 of standard cells, against 119,722 and 19,808 um2 for 3b40b87, although the RTL change is one gate. At the flow's earlier target of 53% the core came out one 0.432 um step wider, a die of 331.344 x 208.440 um (69,065 um2), which is over the die area goal of 69,000 um2. That first floorplan was stopped, and the target is now 53.1%, which gives the frozen outline again (die 330.912 x 208.440 um, 68,975 um2) at 53.2% starting utilization::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 331.344 208.440 ) um     (target 53%)
    DIE_AREA="0 0 330.912 208.440"                                          (target 53.1%)
    [INFO IFP-0103] Total instances area:             35897.208 um^2

Stage times
-----------

===================  ==========  =========================================================================
stage                minutes     note
===================  ==========  =========================================================================
synthesis            4.1         120,334 cells
floorplan            2.0         the frozen outline, 53.2% starting utilization
placement            22.0        the floorplan built again first, since the target's comment changed its setup section
clock tree           17.2        setup -16.8 ps, hold +7.4 ps against the 10 ps margin
main global route    19.9        no grid cell over capacity, 2,110,042 um
clock trim           6.0         103 nets cut (237 buffers), 20 drivers resized, 2,519 delay buffers
global-route repair  51.2        slew 1,227 buffers, setup 503 resized cells, then hold; 144,569 cells after it
===================  ==========  =========================================================================

The tree is a new one, since the placement is: -16.8 ps of setup after it, against -50.0 ps in full-15.

Global-route stage
------------------

The trim::

    clock trim at global route: 37110 pins, min 559.2, p1 571.4, median 598.2, p99 664.9, max 744.1 ps; p1 to p99 93.5 ps
    clock trim after the cut: 37110 pins, min 559.2, p1 571.4, median 597.7, p99 652.1, max 707.9 ps; p1 to p99 80.7 ps
    clock trim: 20 drivers of pins after 657.7 ps resized to BUFx12f_ASAP7_75t_L
    clock trim after the resize: 37110 pins, min 559.2, p1 571.4, median 597.7, p99 651.2, max 715.3 ps; p1 to p99 79.8 ps
    clock trim: window 602.8 to 657.8 ps, median 597.7 ps, pins before 597.7 ps get a delay buffer
    clock trim round 3: 37110 pins, min 595.7, p1 598.3, median 616.7, p99 651.4, max 715.3 ps; p1 to p99 53.1 ps

The pins end 119.6 ps apart (full-15: 93.8 ps), with the 1st to 99th percentile at 53.1 ps (56.2). The latest pins, read on ``5_1_grt_clock.odb``, are flops of the entry tree of ``u_ingress.u_request_buffer.g_entry[19]``. That tree is late throughout, since its clock passes twelve stages from the root and its second-level buffers take 61 and 71 ps after 43 ps of wire into them, for 665 to 680 ps at most of its flops against a median of 598 ps. Its leaf nets are long for their load (six flops over 127 um on ``clknet_leaf_26``), and the trim cut that one into three groups, whose buffers (``clksplit_154`` to ``clksplit_156``) put its flops at 698 to 715 ps. The resize made the latest pin 7.4 ps later, since the stronger buffers load the nets above them.

A trial ran only the trim again on this run's ``5_1_grt_main.odb`` (3 threads, beside the detailed route, not on main) with the cut leaving alone every net that drives a flop or a macro. It cut 54 nets instead of 103 and ended later, with the latest pin at 722.6 ps and the 1st to 99th percentile at 56.4 ps, so the cut of those nets is not what makes them late. The leaf nets of this entry tree span too much of the north band for their six or seven flops, which is a matter for the tree's clustering, not for the trim.

The repair session::

    [INFO RSZ-0034] Found 712 slew violations.
    [INFO RSZ-0038] Inserted 1227 buffers in 636 nets.
        final |       1 |     503 |        0 |      0 |     0 |    -0.0% |  -46.986 |   -18114.3 |    -1198.5 |    134 | u_port_wnotify.u_gate_main.u_icg/ENA
    [INFO RSZ-0046] Found 5665 endpoints with hold violations.
        final |       4 |    3453 |            0 |    +1.5% |  15.000 |   0.000 | u_port_in1.skid_data[290]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 3453 hold buffers.
    worst slack max -47.66
    worst slack min -8.71
    tns max -1960.66

The hold repair met its 15 ps margin in its own view; the detailed placement and incremental route after it leave 6 endpoints below zero at FF (``report_checks -path_delay min`` on ``5_1_grt.odb``, 2 threads), against 59 in full-15: two PHY inputs from ``u_egress.u_streamer.tx_flit`` (-8.7 and -4.5 ps), one request-buffer entry to another (-8.1 ps), and three more no worse than -4.5 ps. The worst setup path runs from ``u_ingress.u_request_buffer.head_select[19]`` to ``u_port_in0.skid_data[71]`` and passes two hold cells that the repair put behind the select gates, where the entries' paths join it (108.7 and 147.7 ps at SS)::

      91.8  712.6 v u_ingress.u_request_buffer.head_select[19]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L)
     108.7 1354.2 v hold31370/Y (HB4xp67_ASAP7_75t_R)
     147.7 1539.7 v hold31371/Y (HB4xp67_ASAP7_75t_R)
            1565.6   data arrival time
             552.3 1552.3   clock network delay (propagated)
             -47.7   slack (VIOLATED)

Here the skid register's clock is 68.6 ps earlier than the select register's at SS, the reverse of full-15.

Detailed route
--------------

The router (``make route``, 12 threads) first started at 01:23 on ``5_1_grt.odb``, with the CI run on three cores beside it for its first 12 minutes and the trim trial above for 8. It was stopped at 05:36, 4 hours 13 minutes in, at the start of its eighth pass with 46 violations left, to end that session with nothing running. The next session started it again at 05:53 from the same ``5_1_grt.odb`` (the router cannot resume, so the schedule began again at its first pass), on an idle machine but for the reading sessions named below, and it ended clean at 10:14:

=====  ==========  ===================  ==================  ==================
pass   violations  minutes (2nd start)  minutes (1st start)  minutes (full-15)
=====  ==========  ===================  ==================  ==================
0      89,239      40.5                 47.0                48.5 (90,336)
1      18,485      54.1                 65.5                74.3 (19,232)
2      15,360      41.2                 54.7                not ended
3      890         25.8                 32.3
4      171         9.3                  11.3
5      86          7.3                  9.1
6      46          24.4                 25.9
7      12          25.2                 stopped at its start
8      12          8.1
9      0           19.9
=====  ==========  ===================  ==================  ==================

Both starts left the same counts after every pass, so at 12 threads the route repeats. The second start's passes were 13 to 17% quicker in the first four passes; it ran with nothing beside it. Pin access and track assignment took about 6 minutes, and the router took 4 h 15 min 53 s in all (the stage 4 h 21 min 56 s). The router's own count of its peak memory is 47.8 GB, as in full-13 and full-15, and the stage's resident peak 48.96 GB, with up to 3.2 GB in swap. Passes 5 to 8 are the router's guide-tile passes and ran mostly on one thread; the last, a stubborn-tile pass, cleared the last 12. ``make route-more`` then found no violation left and wrote ``5_2_route_more.odb`` in 21 s.

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 37:06:37, elapsed time = 04:15:53, memory = 2909.76 (MB), peak = 47812.53 (MB)

Clean route, timed by the sign-off's extraction
-----------------------------------------------

``signoff run signoff/ccb.toml --only parasitics,slack,electrical,clocks -D stage=5_2_route_more -j 12 --out build/flow-ccb/eco-signoff``, started at 10:18, on ``5_2_route_more.odb``. Its SPEFs are the ones that the ECO stage repairs against (``mk/flow.mk``), so the stage's first step is done::

    PASS  parasitics   3 of 3 items passed, 892 s
    OPEN  slack        33 of 36 items passed, 896 s
        fail setup/func/SS: -0.10993 ns (at least 0), u_ingress.u_request_buffer.head_select[19]$_SDFFE_PP0P_/QN to u_port_in0.skid_data[71]$_DFF_P_/D; 373 of 76856 endpoints miss, by 8.28 ns in all
        fail hold/func/FF: -0.012694 ns (at least 0), u_egress.u_streamer.tx_flit[311]$_SDFF_PP0_/QN to u_phy/tx_flit[311]; 24 of 76861 endpoints miss, by 0.08235 ns in all
        fail hold/shift/FF: (the same)
    FAIL  electrical   7 of 13 items passed, 882 s
        fail slew/func/SS: 16 pins over; worst _132064_/A2 0.3421 ns (at most 0.32), _132139_/A2 0.3421 ns (at most 0.32)
        fail slew/func/TT: 8 pins over; worst _132064_/A2 0.3312 ns (at most 0.32)
        fail slew/func/FF: 8 pins over; worst _132064_/A2 0.3322 ns (at most 0.32)

    OPEN  clocks       14 of 16 items passed, 3596 s
        fail slew/func/TT: 110.84 ps (at most 60), u_directory.g_bank[3].u_bank.d1_valid$_SDFF_PP0_/CLK; 141 of 37228 pins over
        fail slew/shift/TT: (the same)

(``shift`` reads the same slew.) The ``clocks`` group took an hour, most of it in its two single-threaded audits at SS; full-11's clean route had 32 clock pins over the 60 ps limit at TT (worst 195.7 ps). Setup is met at TT and FF, hold at SS and TT. Against full-13's clean route (RTL 00cb651): setup -109.9 ps at 373 endpoints against -80.7 ps at 404, hold at FF -12.7 ps at 24 endpoints (all PHY inputs from ``u_egress.u_streamer.tx_flit``) against -3.3 ps at 2, and hold at SS met in both.

The worst setup path is the one that the global route named (-47.7 ps there), now 62 ps worse. Its launch clock reaches ``head_select[19]`` at 583.9 ps through six delay buffers of the balance after the tree (``delaybuf_43_clk`` to ``delaybuf_48_clk``, 148 ps), while the skid register's clock arrives at 509.5 ps; the data path is the select's fan-out, five buffers in series from placement (``place19848`` to ``place19843``, 478 ps), then the gate ``_137735_``, the two hold cells ``hold31370`` and ``hold31371`` (108 and 149 ps) and the skid register's input gates, 999 ps from the clock pin to ``D``. So the path loses 74 ps to the clock and about 480 ps to a buffer chain on a high fan-out select; the hold cells that sit on it are likely there for other paths through the same gates, since this path is captured before it is launched (not traced).

The own skew check on the same extraction (``make check-skew CHECK_SKEW_DB=.../5_2_route_more.odb CHECK_SKEW_SPEF=.../SS.spef``, then ``FF.spef``, 2 threads each)::

    slow: clk, 37,110 pins, skew 100.0 ps, earliest 545.8 ps at u_atomic.entry_age[0]$_SDFFE_PP0P_/CLK, latest 645.9 ps at u_ingress.u_request_buffer.g_entry[8].entry[127]$_DFF_P_/CLK
    slow: PHY clock pin u_phy/clk at 607.9 ps
    fast: clk, 37,110 pins, skew 83.2 ps, earliest 317.8 ps at u_egress.u_request_sectors.g_entry[1].entry[53]$_DFF_P_/CLK, latest 400.9 ps at u_ingress.u_request_buffer.g_entry[8].entry[127]$_DFF_P_/CLK
    FAIL clock_skew: clk skew 100.0 ps at slow and 83.2 ps at fast

The extraction puts the whole tree about 40 ps earlier than the global route's estimate did, and shrinks the spread from 119.6 to 100.0 ps: the latest pins are again request-buffer entry flops (now of ``g_entry[8]``), the earliest a ``u_atomic`` flop, as in full-13.

Trim of the tree on the extraction
----------------------------------

The ECO stage now trims the tree on the sign-off's extraction before its repair (``flow/ccb/eco_clock.tcl``, commit 897ffc4; doc/floorplan.rst). It was run in a reading session on ``5_2_route_more.odb`` with the SPEFs above, 2 threads, nothing written (242 s for the trim, 8 minutes and 4.9 GB for the session)::

    eco clock on the extraction: 37110 pins, min 545.8, p1 553.8, median 578.3, p99 617.6, max 645.9 ps; spread 100.0 ps
    eco clock round 1: band 549.7 to 619.7 ps, 224 pins after it, 96 before it
    eco clock round 1: 67 of 140 cells made stronger
    eco clock round 1: 16 nets with pins before 549.7 ps, 16 delay buffers in all
    eco clock round 1: 37110 pins, min 547.5, p1 554.1, median 577.6, p99 608.7, max 621.8 ps; spread 74.3 ps
    eco clock round 2: band 547.5 to 617.5 ps, 23 pins after it, 0 before it
    eco clock round 2: 10 of 39 cells made stronger
    eco clock round 2: 37110 pins, min 547.5, p1 553.4, median 577.2, p99 606.2, max 617.1 ps; spread 69.6 ps
    eco clock round 3: band 547.5 to 617.5 ps, 0 pins after it, 0 before it

Of the 77 cells made stronger, 62 are leaf buffers (``BUFx8`` to ``BUFx12f``), 4 are ``BUFx12f`` made ``BUFx16f``, 2 delay buffers of the trim at global route, and 9 are entry clock gates (``ICGx1`` in RVT to ``ICGx2`` in LVT); 58 of them are in the request buffer's entry trees and 8 in the response buffer's. The spread of 69.6 ps is timed with the changed cells on their old wires; the legalization and the route of their nets have not run, and the 10 ps between the band and the limit is what is left for them. The first try of the trim, on ``5_1_grt.odb`` with the repair's incremental route already opened, showed a leaf buffer making its pins 75 ps earlier, since the changed nets had lost their parasitics; the trim therefore runs before that route is opened. Run again with the ECO stage's order (the estimate set, the SPEFs read, then the trim; 2 threads, reading only), it gave the same cells and figures as with the SPEFs alone. A first order that set the estimate only after the trim stopped with EST-0005 (no global route), and was mended (commit 3c8b8ce).

ECO stage, first start
----------------------

``make eco`` (12 threads, flow a9b2933) started on ``5_2_route_more.odb`` with the SPEFs above. The trim gave the figures of the reading session (spread 100.0, 74.3 and 69.6 ps after its rounds, 77 cells made stronger, 16 delay buffers), the reports after it read -109.93 ps of setup, -12.69 ps of hold and 16 slew pins, and the stage stopped 10 minutes in, at the start of the repair::

    [ERROR EST-0104] inconsistent parasitics state

The stage had set the global route's estimate before the trim. With an estimate set, every net that an odb change touches is marked for a new estimate, the repair's guard on incremental parasitics refuses to start while any net is so marked, and neither a second estimate nor the SPEF read clears the marks. On the flow's gcd design the same order (estimate, one buffer swapped in odb, repair) stops the same way, and the order below does not.

Since commit a79b908 the stage reads the SPEFs with no estimate set, opens the incremental global route, trims inside it, and closes it, so that the trim's nets, the delay buffers' new nets among them, get guides; it then sets the estimate and reads the SPEFs again without the trim's nets (``flow/ccb/eco_spef.tcl``), which keep the estimate of their new route instead of their old wire. Three more faults of the stage were found on the way, on a stand-in (run full-17's ``5_1_grt_clock.odb`` with the global route's estimate written as SPEF) and on gcd; none had run on a routed database:

- ``eco_clock.tcl`` runs at the top level, and its own ``before`` overwrote the stage's record of the cells, so that after the repair every cell would have counted as changed, none locked in the legalization, and every wire destroyed. The record is now ``eco_before``, and the stage stops if the trim's cells outnumber its own counts.
- A pin disconnected and connected again after a change made outside the incremental route does not make that route reroute its net: on the stand-in three delay buffers' inputs had no route (EST-0026), and on gcd a buffer made outside the route kept its output net without wire, while the same buffer made inside it was routed.
- The tree's net names in odb keep the escapes of the gated clocks' names (``clknet_2_3__leaf_u_ingress.u_request_buffer.g_entry\[19\].entry_clk``), so the first stand-in run stopped at the check that every old net of the trim is found in the SPEF (25 not found); names are now compared with every backslash taken out on both sides. On gcd the filter also stops on a SPEF cut inside a net.

On the stand-in the stage then ran through the trim (21 cells, 31 nets on the estimate, 26 of them taken out of the SPEF) and repair_design (555 slew violations, 1,023 buffers in 180 s) into repair_timing with no EST- error, and was stopped there. The build folder of this run went with its machine before the stage was started again, so the run is continued as full-17, a rebuild of the same RTL and flow (runs/full-17.rst).

Not run
-------

The ECO stage's repair and route, the GDS, the whole sign-off and the hand-off views were not run on this run's route. The congestion after the global-route repair's incremental route was not read.
