full-7: the balanced tree, the layer plan and the new grid, to global routing
=============================================================================

Run full-7 rebuilt ``ccb`` from an empty build folder (RTL 00cb651) with the fixes of the closure work for the clock tree, the routing layers, the power grid and the scan constraints in one run, in a copy of the working tree (``make route``, 8 threads). Synthesis used the setting of commit ac7d923, without the group-queue flop kept apart (commit 6ff3a11 came later). Every stage after synthesis used the flow of commit 55e4d1e, and global routing also the rule of commit 59d10d2 that keeps the tree's buffers from repair (see below). The machine was shared with the trials and checks named here, so the stage times are longer than on an idle machine.

False starts at the clock tree
------------------------------

The clock-tree stage ran three times. The first try stopped after the balance, because ``remove_buffers`` was given a list of three delay buffers as one name it could not find, and with no match it stripped every buffer of the design (``RSZ-0026 Removed 19112 buffers``). The builder's buffers are now taken out by odb (commit 55e4d1e).

The second try reached hold repair and was stopped there: the scan inputs read -488 ps of hold, and the repair had inserted 9,479 buffers at them. The scan ports' constraints (``ccb_scan.sdc``) had been read only at the floorplan, before the tree, so their budgets still counted from the ideal clock when the flow SDC was read again with the tree built. Both files are read again now (commit 0f9f15f).

Clock tree
----------

The builder's tree is trimmed by ``flow/ccb/cts_balance.tcl``: each macro and the PHY get a clock buffer of their own, a delay chain of the builder that leaves its branch late loses buffers, early clock pins get a buffer in front of them, and slow leaves are resized. The window is 55 ps wide at the slow corner with placement parasitics and closes at the 99.5th percentile::

    clock balance: chain ending at delaybuf_118_clk is 25.5 ps late, 1 of its 12 buffers of 24.4 ps go
    clock balance round 1: 37039 sinks from 494.9 to 587.8 ps, median 548.9, window 524.4 to 579.4
    clock balance round 6: 37039 sinks from 524.5 to 584.7 ps, median 550.2, window 524.4 to 579.4
    clock balance round 6: 227 buffers added, 1 pins lifted, 15 slow leaf buffers resized or moved in all

Trials of the same script on full-6's tree showed why it moves only small leaves up their branch: moving every late leaf onto its grandparent net loaded those nets so much that the latest sinks went from 626 to 644 ps.

The repair that follows the balance then moved the tree again. It swapped four trunk buffers (``clkbuf_0_clk``, ``clkbuf_1_0__f_clk``, ``clkbuf_leaf_2_clk``, ``clkbuf_leaf_3_clk``) to SLVT for setup paths into clock-gate enables, which made every branch below them earlier. Swapped back in a copy of the database, the flops' leaves span 518.6 to 583.4 ps, against 505.7 to 578.8 ps as built (slow corner, placement parasitics, M5 wire for the clock as in the flow). The tree's buffers are now kept from repair once the tree is balanced (commits 90d0254 and 59d10d2).

================================================  =====================  =====================
after the tree, placement parasitics              full-6                 full-7
================================================  =====================  =====================
flops, M5 clock wire, slow corner                 495.4 to 647.0 ps      505.7 to 578.8 ps
PHY clock pin, same estimate                      605.4 ps               533.3 ps
own check ``clock_skew`` (platform clock wire)    161.1 SS, 124.2 FF     127.7 SS, 115.0 FF
PHY clock pin, own check, slow corner             651.0 ps               580.5 ps
hold buffers inserted by the repair               10,065                 14,222
worst setup, worst hold after repair              -25.4, +5.6 ps         -23.3, -46.7 ps
================================================  =====================  =====================

The own check estimates the clock wires with the platform's resistance, as the flow's balance does not, so it reads the tree slower and wider; on full-6 the extracted figures (132.3 and 93.0 ps) lay below that estimate.

The repair added 4,157 more hold buffers than in full-6. The worst remaining hold miss (-46.7 ps at the fast corner) is an input port, ``l2_out0_data[299]``, into ``u_port_out0.skid_data[299]``, whose leaf (``clkbuf_leaf_19_u_port_out0.skid_clk``, 12 loads) is 77 ps after the mean arrival at the fast corner while it lies inside the window at the slow one. The balance judges only the slow corner, so a window at both corners is the next step for the tree, and so is a hold repair that may use the kit's delay cells (the platform's ``*xp*`` pattern bars them).

``full-7.png`` is the database after the tree, drawn by ``flow/layout_png.py`` from its DEF, the two steps of ``make layout-png``: the directory wings at mid height, the tracker and atomic macros in the pockets beside the PHY's keep-out, and the cells spread from the north band down the column and around the wings.

Global route
------------

The layer plan was judged first on full-6's tree, by global routing its clock-tree database again with the new adjustments (M2 0.6, M3 0.45, M4 0.25, M5 and M6 0.15, M7 0.1, set only for the router in ``flow/ccb/route.tcl``). The result had no overflow, after 14 of the router's extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              604065        331765           54.92%             0 /  0 /  0
    M3             1265258        628745           49.69%             0 /  0 /  0
    M4             1420858        828450           58.31%             0 /  0 /  0
    M5             1683528        552751           32.83%             0 /  0 /  0
    M6             1300760        563843           43.35%             0 /  0 /  0
    M7             1534502        166915           10.88%             0 /  0 /  0

=========  ===================  ===================
layer      full-6 demand        trial demand
=========  ===================  ===================
M2         593,575              331,765 (-44%)
M3         799,646              628,745 (-21%)
M4         721,394              828,450 (+15%)
M5         389,060              552,751 (+42%)
M6         423,641              563,843 (+33%)
M7         32,767               166,915 (x 5.1)
wire       2.04 m               2.13 m
runtime    5.4 min              21.7 min (shared machine)
=========  ===================  ===================

A second trial with M2 0.7, M3 0.55 and M4 0.3 was still in its extra iterations after 40 minutes and was stopped, as the first already met the aim.

Full-7's own global route gave the same picture on its tree and the new grid, whose M7 straps take a fifth of M7's tracks (resource 1.22 million against 1.53 million in the trial)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              603834        331391           54.88%             0 /  0 /  0
    M3             1265258        635626           50.24%             0 /  0 /  0
    M4             1420708        831534           58.53%             0 /  0 /  0
    M5             1630406        534562           32.79%             0 /  0 /  0
    M6             1300667        563037           43.29%             0 /  0 /  0
    M7             1222748        145504           11.90%             0 /  0 /  0
    Total          7443621       3041654           40.86%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2109518 um

Pin access took 19 minutes and the global route 23 (22:37 in the router, on a machine shared with CI and checks). The first try of the stage then stopped in the repair hook, because the clock gates had been kept from repair with the tree's buffers, and repair could not buffer a gate's enable::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_egress.u_response_sectors.g_entry\[13\].u_gate.u_icg/ENA' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_egress.u_response_sectors.g_entry\[13\].u_gate.enable

Only the tree's buffers are held now (commit 59d10d2), and the stage ran again.

The second try stopped later in the same hook. Repair against the global routes found 707 slew violations with the 20% margin and inserted 1,231 buffers in 636 nets (25 minutes), and the incremental route of the nets it changed then ended with congestion::

    [INFO RSZ-0034] Found 707 slew violations.
    [INFO RSZ-0038] Inserted 1231 buffers in 636 nets.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The main route had needed 14 of the router's extra iterations to reach no overflow with M2 and M3 held back, and the incremental route of the repaired nets found no such room. So no global-route database of full-7 was written, and the stage was not tried a third time. The cause to work on is the headroom: either less capacity held back on M2 and M3, judged by a global route trial as here, or the slew repair done before global routing with the routed wires' margin, so that the hook has little left to change.

The congestion report of that incremental route names six grid cells, each one track over on a horizontal layer, five of them where the ingress buffers' entry clocks cross (x 142 to 198 um, y 158 to 163 um) and one at the north pins::

    violation type: Horizontal congestion
    	comment: capacity:12 usage:13 overflow:1
    	bbox = (197.7900, 158.4600) - (198.3600, 159.0300) on Layer -

Six cells one track over are the detailed router's to resolve, so the incremental routes of the hook now accept congestion and the stage goes on (``global_route -end_incremental -allow_congestion``). The third try of the stage, from full-7's clock-tree database in a copy of the working tree after commit 53f98d5, wrote its database in 78 minutes (peak 6.8 GB): the same six cells stayed one track over (``GRT-0115``, a warning now), and the bounded setup repair resized 448 cells, 432 of them by Vt. Against the global routes it left::

    worst slack max -33.48
    worst slack min -62.54

with 167 pins over the slew limit, the worst 573 ps at ``u_port_out0.out_data[275]`` and a group of 536 ps on the ten loads of ``net16004``, a placement buffer (BUFx5) whose net the repair did not reach. These are the ECO stage's to repair against extracted parasitics.

The router's use of each layer is kept in the database's grid, and ``flow/congestion_dump.tcl`` with ``flow/congestion_map.py`` draws it. The picture ``full-7-congestion-m4.png`` shows M4, the first layer above the two held for pin access: the share of its tracks left after the adjustment that wires and blockages take, from blue (none) to red (all), the macros red as blockages. The north half of the core and the band between the SRAM columns are full; M2, whose adjusted capacity is taken in most grid cells by the cells' pins and rails, shows no pattern and is not drawn.

.. image:: full-7-congestion-m4.png

Detailed route
--------------

Full-8's trees did not reach a routed database (runs/full-8.rst), so the detailed router ran on this one, the first detailed route of the layer plan, with the router's whole schedule in one stage (``make route FLOW_THREADS=10``, flow of commit 0f3f868 for the stage, jemalloc). It shared the machine with run full-9's clock tree and global route (four threads) and a sign-off check. The first pass::

    [INFO DRT-0199]   Number of violations = 63340.
    [INFO DRT-0267] cpu time = 19:41:59, elapsed time = 02:03:32, memory = 3026.86 (MB), peak = 46255.45 (MB)

=====================================  ==================  ==================
first pass of the detailed router      full-6              full-7
=====================================  ==================  ==================
layer adjustments                      0.25 on all         M2 0.6 to M7 0.1
threads                                12                  10 (shared)
violations                             90,839              63,340 (-30%)
time                                   103 min             123.5 min
peak memory                            47.8 GB             46.3 GB
=====================================  ==================  ==================

Memory rose through each quarter of the pass, as in full-6, to 46.1 GB of resident memory in the third (the machine then had 1.5 GB in swap), and fell back to under 20 GB between quarters. It does not follow the thread count, so on a machine without swap the router has the machine to itself. The run was stopped early in the second pass, to leave the machine to CI before the session's end, so the router's further passes and their violation counts are not measured yet.

Not run
-------

Detailed routing, the further routing passes and the ECO stage (``make route``, ``make route-more``, ``make eco``) have not run in full-7, nor fill, the final report, GDS or any sign-off check. No congestion picture was written, since the hook that writes it stopped before it. The ECO script was run on full-6's one-pass database with the detailed routing left out, to try its steps: extraction read back as SPEF gave the sign-off's -103.95 ps, the repair brought setup to -27.7 ps (worst at a clock-gate enable) and inserted 210 hold buffers, and 887 cells moved in the locked legalization, the farthest 23.6 um. The script then destroyed the wires of 1,964 changed nets, placed 188,370 fill cells and extracted again, which without the routing of those nets read -28.1 ps of setup and -1.6 ps of hold, so these last figures only show that the steps run. It took 33 minutes on 2 threads and 5.7 GB.
