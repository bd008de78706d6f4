Run full-12
===========

Run full-12 builds ``ccb`` from an empty build folder at commit 873eed8 (RTL 00cb651), the first run with the clock tree's trim on the global route (``flow/ccb/grt_clock.tcl``, trial C of runs/full-11.rst) in the global-route stage. It ran with ``make grt FLOW_THREADS=12`` in a copy of the commit, and its global-route stage again with ``make grt FLOW_THREADS=4`` at commit 1d094a5 (below), beside full-11's ECO repair (one thread) and, from the clock tree on, with full-11's ECO route held (SIGSTOP).

Stage times
-----------

===================  ==========  =======================================================
stage                minutes     note
===================  ==========  =======================================================
synthesis            4.4
floorplan            1.6
placement            17.6
clock tree           16.2        the same tree as full-11: 3,901 hold buffers, -32.35 ps setup and +9.47 ps hold
global route         30.0        pin access 4.5 min, main route 15.3 min, then the trim, stopped in its third delay round
===================  ==========  =======================================================

The flow repeats exactly at a fixed thread count: synthesis, placement and the tree gave the same figures as full-11, and the main route the same start for the trim (37,040 clock pins from 530.8 to 666.6 ps at the slow corner on the global route's parasitics).

The trim in the main route's session
------------------------------------

In the hook that follows the main route (``POST_GLOBAL_ROUTE_TCL``), the trim took the tree the wrong way::

    clock trim at global route: 37040 pins, min 530.8, p1 541.8, median 571.1, p99 619.7, max 666.6 ps; p1 to p99 77.9 ps
    clock trim cut round 1: 209 nets cut, 209 nets and 580 buffers in all
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    clock trim after cut round 1: 37040 pins, min 533.1, p1 541.4, median 576.6, p99 684.6, max 829.6 ps; p1 to p99 143.2 ps
    clock trim round 1: 5098 nets with pins before 661.8 ps, 5098 delay buffers in all
    clock trim round 2: 4785 nets with pins before 661.8 ps, 9883 delay buffers in all

The same cut on the same route, in a session that loads the database (trial C3 of full-11, 578 buffers), ended with no congestion and the latest pin at 653.9 ps. The difference is the session: the incremental route that follows the cut ran on the main route's own state, after its fifteen extra iterations, and ended over capacity (``GRT-0115``), so the new clock nets took long ways round; loaded from the database, the router starts from the saved guides. The layer adjustments of ``flow/ccb/route.tcl`` are not the cause: with them set in the loading session (trials C5 and C6 below) the result was the same as without. The run was stopped in the third delay round, with 13,881 delay buffers placed; its global-route database was not written.

The trim and the setup repair now run in sessions of their own on the database that the main route wrote (``flow/ccb/grt_clock_stage.tcl``, ``flow/ccb/grt_repair_stage.tcl``, mk/flow.mk).

Further trials on full-11's global-route database
-------------------------------------------------

=======================================  =========  =========  =========
figure at global route (SS, ps)          C3         C5         C6
=======================================  =========  =========  =========
cut when sinks spread by (ps)            15         25         15
longest group (um)                       40         60         40
route.tcl's layer adjustments set        no         yes        yes
nets cut                                 208        92         208
drivers resized                          14         16         14
delay buffers                            439        726        439
earliest clock pin                       550.2      548.1      550.2
latest clock pin                         636.2      619.1      636.2
latest less earliest                     86.0       71.0       86.0
1st to 99th percentile                   50.2       51.4       50.2
worst setup, before the repair           -60.2      -88.4      -60.2
worst hold                               -38.7      -34.4      -38.7
=======================================  =========  =========  =========

C5 is C1's cut (runs/full-11.rst) with the resize, and it gives the smallest spread of all the trials: 71.0 ps from the earliest to the latest clock pin. It is the flow's setting since the commit of this record. Its worse setup figure is the same path as in C1 and C2, with hold cells that the tree stage put in, and the repair comes after it.

Both new sessions were run on full-11's global-route database before the flow took them (``grt_clock_stage.tcl`` then ``grt_repair_stage.tcl``, 4 threads, settings of C5). The first session's trim reproduced C5. In it, a setup repair after the trim had stopped with ``EST-0104 inconsistent parasitics state``, even with the estimate taken again and without any ``global_connect``, while a session that only loads the same database, estimates and repairs runs; hence the third session. The repair then ended at -36.5 ps of setup (-2,052.5 ps in all, 198 endpoints), with hold at -34.4 ps, against -49.0 ps, -2,725.5 ps (243 endpoints) and -59.2 ps after full-11's own global-route stage.

Global route again, at commit 1d094a5
-------------------------------------

The stamps redid only the global-route stage, on 4 threads beside full-11's ECO route on 12, so its times are not those of an idle machine: pin access 16.0 minutes and the main route 18.6 (4.5 and 15.3 on 12 threads above), 36.2 minutes for the main session, then 6.0 minutes for the trim's session and 8.0 for the repair's. The main route ended as before with no grid cell over capacity, and the trim in its own session did what it did in trial C5:

=======================================  ================  ================
figure at global route (SS, ps)          full-11           full-12
=======================================  ================  ================
nets cut, buffers                        none              92, 200
drivers resized                          none              17
delay buffers                            none              730
earliest clock pin                       530.8             548.1
1st percentile                           541.8             553.5
median                                   571.1             575.9
99th percentile                          619.7             604.9
latest clock pin                         666.6             619.1
latest less earliest                     135.8             71.0
1st to 99th percentile                   77.9              51.4
worst setup after the stage's repair     -49.0 (243)       -40.7 (223)
setup, summed at endpoints (repair log)  -2,725.5          -2,736.7
worst hold                               -59.2             -34.4
peak memory of the main session          6.6 GB            6.3 GB
=======================================  ================  ================

Endpoint counts are in brackets. On full-11 the global route's spread came out 8.5% below the extracted one (135.8 against 147.4 ps); the same ratio would put full-12's extracted skew near 77 ps against 80 ps, an estimate until its route is extracted. The database ``5_1_grt.odb`` is kept in the build folder, so that the next start goes on with the detailed route.
