Run full-11
===========

Run full-11 rebuilds ``ccb`` from an empty build folder at commit 1982da0 (RTL 00cb651) on a new machine, since full-10's build folder went with the old one. It is the first whole run with the global-route hook of commit 50cc9d9, which leaves slew repair to the ECO stage. The flow ran with ``make views gds FLOW_THREADS=12`` in a copy of the commit, with nothing else running but the analysis sessions named below (two to four threads).

Stage times
-----------

===================  ==========  =======================================================
stage                minutes     note
===================  ==========  =======================================================
synthesis            3.2
floorplan            1.5
placement            15.9
clock tree           14.9        balance 6 rounds, 3,901 hold buffers
global route         25.6        pin access 4.4 min, main route 16.0 min, hook 3.8 min
detailed route       161.0       eight passes to no violations, peak 47.8 GB
===================  ==========  =======================================================

Synthesis to global routing took 61 minutes, against 80 in full-10, where the hook also repaired slew for 12 minutes.

Clock tree
----------

The balance closed its window on the same figures as full-10's tree: 37,040 sinks from 522.5 to 590.7 ps at the slow corner with the M5 clock-wire estimate, median 547.4 ps, window 522.5 to 577.5 ps, and 218 delay buffers. The repair after it ended at -32.35 ps of setup and +9.47 ps of hold with 3,901 hold buffers. Over the flops, the estimate's 1st, 50th and 99th percentiles are 523.3, 546.5 and 574.8 ps.

The own skew check on ``4_cts.odb`` with the platform's placement estimate (``make check-skew CHECK_SKEW_SPEF=``) reads 118.0 ps at SS and 111.9 ps at FF, earliest ``u_ingress.slot[82]``, latest ``u_request_path.reduce_beat[165]`` at SS; the PHY clock pin is at 626.1 ps (SS) and 407.9 ps (FF). That estimate overstates the spread, as full-8's record found, and is not the routed figure.

Global route
------------

The main route left no grid cell over capacity after its 15 extra iterations, and the hook ended at -48.98 ps of setup and -59.23 ps of hold with global-route parasitics, the same figures as full-10's global route with the hook of 50cc9d9. Use of the reduced capacity by layer:

=====  ======
layer  use
=====  ======
M2     54.2%
M3     49.7%
M4     57.9%
M5     32.2%
M6     43.5%
M7     12.2%
=====  ======

Detailed route
--------------

The router, under jemalloc on twelve threads, reached none of its own violations in its eighth pass, after 2 hours 41 minutes, at a peak of 47.8 GB (up to 8.6 GB of swap while trial B's tree was built beside it). The route holds 1,733,522 um of wire and 1,907,552 vias (full-10: 1,742,405 um and 1,921,681 vias after six passes in 2 hours 44 minutes), and the further-passes stage passed it on (``route: 0 violations of the router left by the route stage``).

=====  ==========  =======
pass   violations  minutes
=====  ==========  =======
0      63,794      31.7
1      10,009      48.7
2      7,671       34.2
3      309         19.0
4      20          4.5
5      10          5.9
6      10          5.2
7      0           11.7
=====  ==========  =======

Clock nets in the global route
------------------------------

The clock nets run on M4 to M7 (the platform's ``MIN_CLK_ROUTING_LAYER``). Their guides on ``5_1_grt.odb`` add up to 389 mm against 192 mm of pin bounding boxes over 6,700 nets. The nets with the largest excess are all inner nets of the gated entry trees of the ingress request and response buffers and of the response path's hold stage, for example::

    net                                                             sinks  box (um)   guides (um)
    clknet_2_2__leaf_u_ingress.u_request_buffer.g_entry[0].entry_clk   13  122 x 26    426
    clknet_2_3_0_u_response_path.hold_clk                              13  121 x 15    414

Each such net feeds 11 to 17 leaf buffers whose pins span 85 to 150 um of half-perimeter, mostly along the buffer's bit columns, because an entry's flops are placed with their data. About half of its guides' length runs on the vertical M5 and M7 drops to the leaf buffers, and on the first net the guide box reaches 17 um south of the lowest pin. These are the branches that came out latest after routing in full-10 (the ingress request-buffer leaves), and the balance timed them with the M5 estimate on a Steiner tree, not with their routed length.

A shorter ECO route, tried and dropped
--------------------------------------

Each of the ECO route's first three passes works the whole die (25 to 46 minutes on full-10), although only the nets without wires are routed in them. The router's step interface (``detailed_route -single_step_dr``, then one pass at a time) was tried on a 4,460-cell test design of the platform with 6.6% of its nets unrouted: one such pass and then the router's marker-driven passes reached no violations, but not sooner than the plain schedule (90 s against 92 s on four threads), since a marker-driven pass with more than 100 markers also works the whole die, and it rerouted 126 kept nets that the plain schedule left alone. The ECO stage keeps the plain schedule.

The clock arrivals at the slow corner were dumped for every flop on ``4_cts.odb`` with the balance's own estimate (M5 clock wires on a Steiner tree) and on ``5_1_grt.odb`` with global-route parasitics (``estimate_parasitics -global_routing``, OpenSTA in OpenROAD), pin by pin:

===========================  ==============  =================
arrival at 37,042 flops, ps  M5 estimate     global route
===========================  ==============  =================
1st percentile               523.3           541.8
median                       546.5           571.1
99th percentile              574.8           619.7
1st to 99th                  51.5            77.9
===========================  ==============  =================

The global route puts each pin 25.2 ps later on average, with a spread of 10.8 ps about that (63 ps at the 99th percentile). The pins in the northern two fifths of the die come out 24 to 37 ps later than the estimate, those further south 7 to 22 ps. The latest leaves against the estimate are those of ``u_response_path.hold_clk`` (97 to 105 ps) and of the ingress request buffer's entries 0 and 18 (81 to 85 ps), under the long inner nets above. The balance cannot see this, since it times the tree before any route; its window of 55 ps becomes about 78 ps between the 1st and 99th percentile at global route, before the detailed route and extraction add their own share.

Trial B: buffers along the tree's long wires
--------------------------------------------

Since the late branches hang under long unbuffered inner nets, whose wire delay grows with the square of their routed length, trial B built the tree again on full-11's placement with the builder's buffer distance set to 60 um (``CTS_BUF_DISTANCE = 60`` in a copy of commit 1982da0, ``make grt FLOW_THREADS=4`` beside full-11's detailed route), and was judged at global route with the same pin-by-pin timing:

==============================  ===========  ===========
figure                          full-11      trial B
==============================  ===========  ===========
balance buffers                 218          604
hold buffers after the tree     3,901        2,272
setup after the tree, ps        -32.35       -29.56
setup at global route, ps       -48.98       -95.09
hold at global route, ps        -59.23       -82.72
arrival 1st to 99th pct, ps     77.9         88.5
latest arrival, ps              666.6        733.7
==============================  ===========  ===========

The repeaters made the tree later and wider at global route, not narrower (the latest leaves are again ingress request-buffer entries, now up to 135 ps after the balance's estimate), and both setup and hold got worse, so the setting was dropped. The cause of the excess, routes of the north's clock nets longer than the balance assumes, stays, and the balance still cannot see it before a route.

The clean route, timed by the sign-off
--------------------------------------

The ECO stage's first step is the sign-off's own extraction and timing of the clean route (``signoff run --only parasitics -D stage=5_2_route_more``, 606 s on twelve threads, every loaded net extracted at SS, TT and FF). Against full-10's clean route, made with the hook of 6c9531d:

===================  ===============================  ===============================
mode, corner         full-10, clean route             full-11, clean route
===================  ===============================  ===============================
setup, func SS       -84.7 ps, 417 endpoints          -69.6 ps, 311 endpoints (-6.05 ns)
setup, func TT, FF   met                              met (+105.4 and +183.4 ps)
hold, SS             -93.6 ps, 107 endpoints          -32.7 ps, 34 endpoints
hold, TT             -95.0 ps, 291 endpoints          -48.1 ps, 94 endpoints
hold, FF             -110.5 ps, 953 endpoints         -56.7 ps, 347 endpoints
setup, shift         met                              met
===================  ===============================  ===============================

Hold in ``shift`` is the same as in ``func``. The worst hold path runs from ``u_ingress.u_response_buffer.g_entry[20].entry[112]`` to ``u_response_path.hold_beat[112]``, whose clock comes through the ``u_response_path.hold_clk`` branch, the latest against the balance's estimate above; the worst setup path (``u_ingress.u_response_buffer.head_select[8]`` to ``u_response_path.hold_beat[76]``) ends on the same register. Leaving slew repair out of the global-route stage (commit 50cc9d9) halved the hold misses of the clean route and took 15 ps off its worst setup.

The own skew check on the clean route (``make check-skew`` on ``5_2_route_more.odb`` with the sign-off's ``SS.spef``, which the check also reads for its fast session) reads 147.4 ps at SS and 112.5 ps at FF: earliest ``u_directory.g_bank[0].u_bank.d2_tag[14]`` (500.1 ps), latest ``u_ingress.u_request_buffer.g_entry[18].entry[63]`` (647.6 ps) at SS; the PHY clock pin is at 576.8 ps (SS) and 358.4 ps (FF). Full-10's layout after its ECO stage read 224.9 and 179.3 ps.

The extracted arrivals, pin by pin against the two earlier views of the same tree:

========================================  ==============  ==============
figure                                    M5 estimate     global route
========================================  ==============  ==============
1st to 99th percentile, extracted 87.0    51.5            77.9
mean offset of the extracted arrival      -4.9 ps         -30.1 ps
spread of that offset (one sigma)         13.4 ps         5.2 ps
correlation with the extracted arrival    0.805           0.975
========================================  ==============  ==============

The global route foretells the extracted clock arrivals to within 5.2 ps (one sigma) after a common offset of 30 ps, while the balance's estimate misses them by 13.4 ps and places the wrong branches last. The tree's spread is therefore set by the routes of the clock nets, which the global route already knows, and not by the detailed router or the extraction. A balance against the global route's own parasitics, in the global-route stage, is the fix that these figures support; it has not been written or run yet. Between the 1st and 99th percentile the extracted arrivals already span 87 ps, so trimming the few latest branches alone will not meet 80 ps.

The sign-off's ``electrical`` check on the clean route (``signoff run --only clocks,electrical -D stage=5_2_route_more -j 4``, 578 s) finds slew over Liberty's 320 ps at 228 pins at SS (worst 491 ps at the scan input of ``u_ingress.u_request_buffer.g_entry[14].entry[97]``), 99 at TT and 90 at FF, the same in both modes, and one driver over its capacitance (``_191379_/Y``, 25.0 fF against 23.04 fF). These are left to the ECO stage by design (commit 50cc9d9); full-10's clean route had 142, 92 and 81 pins.

The ``clocks`` check in the same run (2,693 s) passes 14 of its 16 items, the port registers within 50 ps of the mean arrival among them. Clock slew is over 60 ps at TT at 32 of 37,158 clock pins, worst 195.7 ps at ``u_port_in0.pin_valid``, in both modes; full-10's clean route had 43 pins, worst 373 ps.

ECO stage: the repair's estimate for the nets it changes
--------------------------------------------------------

The repair session of the ECO stage printed, at the start of both ``repair_design`` and ``repair_timing``::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The session reads the sign-off's SPEF for every net but had set no source of estimates, so the resizer timed each net that it changed by the kit's wire-load models, which are empty: a new buffer's input and output nets had no wire. That fits what full-10's ECO stage did once its changes were routed (setup from -84.7 to -293.0 ps, slew misses at SS from 142 to 291, capacitance misses from 1 to 16 or 17 drivers, runs/full-10.rst), and it is taken as the likely cause; the routed result of the fix has not been measured. Since commit 7ab3a13 the session sets the global route's estimate (``estimate_parasitics -global_routing``, from the guides kept in the database) before it reads the SPEF, so that a changed net is timed by its incremental global route. The timing that the session reports before it repairs still equals the sign-off's (-69.62 ps setup, -56.67 ps hold), so the SPEF still stands for the unchanged nets; whether the resizer re-estimated any unchanged net from the guides during the repair was not checked.

Full-11's ECO stage was started again with the fix on the same clean route (``make gds`` at commit 7ab3a13; the stamps redid only the repair):

==============================  ========================  ========================
repair step                     without an estimate       with the global route's
==============================  ========================  ========================
slew and capacitance found      446 and 1                 481 and 1
buffers from repair_design      493 in 381 nets           660 in 395 nets
setup endpoints to repair       428                       405
setup after its repair          not read                  +10.2 ps (margin 10 ps)
hold endpoints to repair        not reached               7,315 (margin 15 ps)
==============================  ========================  ========================

The left column is the first start of full-11's ECO repair, stopped in its setup repair when the fault was found. In the second start the hold repair inserted 2,139 hold buffers in 38 minutes and ended with ``RSZ-0064 Unable to repair all hold checks within margin``. Its progress lines showed -32.4 ps on ``u_response_path.hold_beat[249]`` for most of the repair, behind the ``u_response_path.hold_clk`` branch that the clock section above finds latest; its final line, read in the third start below, gives -8.5 ps (-26.2 ps in all) at ``u_port_out1.skid_data[319]``. In all, 8,884 cells were added, resized or moved. The session then stopped at the end of its incremental global route::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

With the estimate set, the resizer routes each change as it goes, and the end of the incremental route found grid cells over capacity that the earlier sessions, which routed nothing until the end, had not met (how many was not printed). Since the main route's hook already leaves a few such cells to the detailed router, the ECO session now does the same (``-allow_congestion``, commit of this record). The stage has not been run again, so full-11 has no ECO route, and the repair's result after routing is not known.

Third start of the ECO stage (commit c70baa9 and later)
-------------------------------------------------------

``make gds FLOW_THREADS=12`` in a copy of ebfd7e8 on full-11's build folder redid only the ECO repair (its stamp had changed). The repair gave the same figures as the second start: 660 buffers in 395 nets from ``repair_design``, setup to +10.2 ps, then 2,139 hold buffers, ending at -8.5 ps of hold (``u_port_out1.skid_data[319]``) with ``RSZ-0064``; 8,884 cells were added, resized or moved. The incremental route ended with ``GRT-0115`` (congestion left to the detailed router) instead of stopping, and 17,488 nets lost their wires. The pin list (``flow/eco_pins.py``) named 2,052 nets more. The repair session ran from 14:57 to 16:02 (65 minutes), and the pin list took 7 minutes more.

The ECO route's memory is not flat: in its first pass the router reported 23.5 GB at 10% of the work, 44.8 GB at 20% and 9.8 GB at 30%, with 4.4 GB pushed to swap at the peak. The main route of this run shows the same shape, with peaks of 42.7 to 46.0 GB in its first two passes and 25 to 33 GB in its third. The ECO route was held (SIGSTOP) at 30% of its first pass while the front end of run full-12 ran, so the stage's wall-clock time includes that pause.

The ECO route
-------------

The ECO route ran in one start, with no stop on an access point (no ``DRT-1231``), and left none of the router's violations after seven passes:

======  ==============  ==================  =====================================================
pass    violations      minutes             note
======  ==============  ==================  =====================================================
0       43,299          about 39            87 minutes on the clock, 48.5 of them held (SIGSTOP)
1       4,262           46.5                beside full-12's global route on 4 threads
2       3,035           28.5
3       133             18.5
4       33              3.7
5       3               0.7
6       0               8.2
======  ==============  ==================  =====================================================

It ran about 2 hours 25 minutes without the pause, with a peak of 47.8 GB (4.4 GB in swap), and placed 189,174 fill cells. The final stage wrote ``6_final.odb`` at 19:29 and its SPEF at 19:31.

Sign-off after the ECO stage
----------------------------

Run on the final database and GDS (``6_final``, flow ebfd7e8), each group with its own ``--out``; the timing group is ``signoff run signoff/ccb.toml --only parasitics,slack,electrical -j 6``:

======================================  =========================================================================
check (command, time)                   result
======================================  =========================================================================
``parasitics`` (timing group)           passes, 755 s
``slack``                               setup -10.2 ps at 6 of 76,716 endpoints in func at SS (-35.6 ps in all);
                                        hold -6.1 ps at 4 endpoints at SS in both modes (-14.5 ps in all); TT and
                                        FF met in both modes; 33 of 36 items pass
``electrical``                          every limit met: 13 of 14 items pass, and the 14th asks for the
                                        ``ccb:electrical`` row to go, which is removed
``lvs`` (``--only drc,lvs -j 4``)       passes its 7 items, 313 s
``rtl`` (on ``5_3_eco_repair``)         passes its 7 items, 1,868 s (section above)
``drc`` (``--only drc,lvs -j 4``)       passes its 3 items on 143 of 714 windows, 1,513 s; 151,246 markers in
                                        16 rules that stock blocks also break are not judged
``routing`` (``--only routing -j 2``)   5 of 6 items pass, 2,599 s: one Corner_Spacing marker on M3 at
                                        (69.543, 204.057) um between ``clknet_leaf_0_u_port_out1.skid_clk``
                                        and ``scan_en_clk7_67``, which the router did not count; row
                                        ``ccb:routing``
``clocks`` (``--only clocks -j 3``)     still running when this record was written; not read
own ``make check-skew`` (``SS.spef``)   144.0 ps at SS and 109.9 ps at FF, the same earliest and latest flops
                                        as on the clean route (147.4 and 112.5 ps)
======================================  =========================================================================

Against the clean route before the stage (-69.6 ps of setup at 311 endpoints, -56.7 ps of hold at 347 at FF, 228 slew pins at SS), the ECO stage with the global route's estimate set now repairs instead of losing setup as full-10's did (-293.0 ps). Every miss left is on an input port of ``u_port_out1``: the worst setup path runs from ``l2_out1_data[312]`` through two hold cells that the repairs put in (an HB4xp67 of 146 ps and a buffer) to ``u_port_out1.out_data[312]``, and the worst hold path from ``l2_out1_data[319]`` to ``u_port_out1.skid_data[319]``. The port's budget counts from the clock pin of ``u_ingress.u_request_buffer.g_entry[21].entry[60]`` (543.8 ps at SS), on the late entry-tree branch, while the capturing flop's clock arrives at 470.6 ps, so the port's window is 73 ps narrower than its budget: setup and hold cannot both be met there by repair. The tree's trim of full-12 narrows exactly that spread.

Trial C: clock trim on the global route
---------------------------------------

From the clean route's arrivals, the late branches were traced stage by stage (an OpenROAD session that reads the database and the sign-off's ``SS.spef`` and writes, for every tree net, its driver, the arrival at the driver's input and output, and the earliest and latest arrival at its sinks). The worst, ``u_ingress.u_request_buffer.g_entry[18]``'s entry tree, loses its time at one net: ``clknet_2_2__leaf_...entry_clk`` drives 14 leaf buffers over a 124 by 27 um box with 302 um of wire on M4 to M7; its sinks arrive 16 to 87 ps after its driver's output, and the slow edge at the far end makes those leaf buffers take 66 to 73 ps, where leaf buffers elsewhere take about 30 ps. Of the 6,698 tree nets, 164 have sinks more than 20 ps apart and 32 more than 40 ps; nearly all are the nets one level above the leaves in the ingress buffers' entry trees and in ``u_response_path.hold_clk``.

``flow/ccb/grt_clock.tcl`` trims the tree on the global route's parasitics: it cuts such nets into groups along their long side, each on a strong buffer at its centre; gives the drivers of late pins the strongest cell; and puts delay buffers in front of early pins, each step followed by an incremental global route. Each variant was run on a copy of the session that loads ``5_1_grt.odb`` (after the hook's own setup repair), 4 threads:

=======================================  =========  =========  =========  =========  =========
figure at global route (SS, ps)          before     C1         C2         C3         C4
=======================================  =========  =========  =========  =========  =========
nets cut (spread at least, ps)           none       92 (25)    211+10     208 (15)   208 (15)
buffers from cuts                        0          200        616        578        578
drivers resized                          0          0          0          14         14
leaves fed one level up                  0          0          0          0          7
delay buffers                            0          685        952        439        not run
earliest clock pin                       530.8      549.3      550.2      550.2      545.2
1st percentile                           541.8      553.0      556.9      552.0      551.9
99th percentile                          619.7      604.9      605.7      602.1      602.5
latest clock pin                         666.6      634.6      651.8      636.2      638.3
latest less earliest                     135.8      85.3       101.6      86.0       93.1
1st to 99th percentile                   77.9       52.0       48.8       50.2       50.6
worst setup, before the hook's repair    -49.0      -88.4      -94.4      -60.2      not read
worst hold                               -59.2      -37.6      -33.9      -38.7      not read
=======================================  =========  =========  =========  =========  =========

C1 cuts nets whose sinks spread by 25 ps into groups of up to 60 um; C2 cuts at 15 ps into groups of up to 40 um, allows groups of one sink, and cuts a second round; C3 is C2 with groups of at least two sinks, one round, and the resize; C4 adds feeding the latest leaves from one level up, stopped after its first delay round. The second round of cuts (C2) made single-sink chains on the port registers' leaves and the latest pin later; the lift (C4) slowed the nets it loaded. C3 is the flow's setting (commit 873eed8). Its setup figure is worse than before the trim because the hold buffers that the tree stage put in against the placement estimate now sit on paths whose clocks the trim moved: the worst path, ``u_ingress.u_response_buffer.head_select[8]`` to ``u_response_path.hold_beat[76]``, carries two HB4 delay cells (222 ps) and its launching flop got a delay buffer (+37 ps). In the flow the hook's setup repair follows the trim.

What is left after C3 is a handful of branches: the port registers' leaves of ``u_port_in1.skid_clk`` (a leaf of the tree builder whose 5 sinks span 189 um), ``g_bank_gate[3]`` and ``clk_atomic_regs`` nets of three sinks over about 100 um, and parts of ``u_response_path.hold_clk``. Scaled by this run's ratio of extracted to global-route spread (147.4 against 135.8 ps, earliest to latest pin), C3 would read about 93 ps of skew extracted, against 80 ps; this is an estimate, not a measurement.

RTL comparison after the ECO repair
-----------------------------------

The sign-off's ``rtl`` check on the ECO repair's database (``signoff run signoff/ccb.toml --only rtl -D stage=5_3_eco_repair -j 3``, 1,868 s) passes its 7 items: the netlist after repair, the netlist that the ECO route then wires, matches the RTL. 16 of 114,564 compare points (the response header queue's top bits, as on full-10's placed database) rest on 20,000 random cycles, which the check accepts; it compares with ``scan_en`` at 0 and leaves the scan outputs out. This is the first run of the check on a netlist after routing and repair, and it took 31 minutes, against 133 on full-6's routed database.
