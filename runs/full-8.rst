full-8: hold repair with the kit's delay cells and scan links by tree family, on full-7's placement
===================================================================================================

Run full-8 builds the clock tree again on run full-7's placed database (RTL 00cb651, synthesis of commit ac7d923, placement of the flow of commit 55e4d1e), with the flow of the working tree after commit 53f98d5, in copies of the working tree, four threads each, on a machine shared with the global routing of full-7 and of trial A and with CI. It asks why full-7's tree needed 14,222 hold buffers, changes the hold repair and the scan links at that cause, and takes the tree on to routing.

Where full-7's hold buffers were
--------------------------------

Each hold buffer of full-7's tree database (``hold*`` cells, 14,222) was followed down its chain to the pin it feeds (odb script, first load of the chain's last net)::

    cell:SDFH:SI 5491
    cell:SDFH:D 2784
    cell:BUF:A 2526
    cell:INV:A 2036
    macro:d2d_phy 362
    macro:fakeregfile_32x46 251
    macro:fakeregfile_128x64 25
    macro:fakeram_256x64 23

The largest class is the scan links, from one flop's QN to the next one's SI. The chains were already stitched again after the tree, leaf by leaf (``flow/lib/restitch.tcl``), but the tree's leaves are small: 5,325 leaves for 37,147 scan flops, 6 flops at the median and 20 at most. So 6,560 of the 37,147 links still jump between leaves, and 4,140 of those carried hold buffers, against 4 of the 30,587 links inside one leaf.

A link between two leaves carries more than their nominal skew: with 5% on-chip variation on each side, the launching clock path is early and the capturing one late below the point where the two paths part, and with about 550 ps of latency at the slow corner that is up to 55 ps when they part near the root. The kit's delay cells were also barred: the platform's ``*xp*`` pattern in the don't-use list takes HB1xp67 to HB4xp67 with the weak cells, so hold repair built its delay from BUFx2.

Changes
-------

- Hold repair after the tree may use the kit's delay cells (``CCB_HOLD_DELAY_CELLS``, HB1xp67 to HB4xp67), which are barred again once the repair ends (``flow/ccb/cts_repair.tcl``).
- Trial A ordered the leaves along each band's path in windows of four, from the latest arrival to the earliest.
- Trial B (kept) visits families, the leaves fed by one net of the tree, one family at a time, and inside a family goes from the latest leaf to the earliest, so that the links between leaves part only below that net and run into an earlier leaf (``flow/lib/restitch.tcl``).

Results after the tree
----------------------

The balance is the same in all three, as the placement and the balance script are; these lines are identical in the three logs::

    clock balance round 1: 37039 sinks from 494.9 to 587.8 ps, median 548.9, window 524.4 to 579.4
    clock balance round 6: 37039 sinks from 524.5 to 584.7 ps, median 550.2, window 524.4 to 579.4

Figures from the tree stage's log (placement parasitics, both corners loaded) and from odb scripts on each tree database:

================================================  ==============  ==============  ==============
after the tree                                    full-7          trial A         trial B
================================================  ==============  ==============  ==============
endpoints with hold violations before repair      7,674           7,500           4,344
hold cells in the database                        14,222 BUF      7,747 HB4xp67,  4,606 HB4xp67,
                                                                  66 BUFx2        67 BUFx2
scan links between leaves with hold cells         4,140           4,027           1,041
worst setup, flow SDC (ps)                        -23.25          -26.51          -22.19
worst hold, flow SDC (ps)                         -46.66          +8.94           +8.94
cells and macros in the database                  151,301         144,890         142,072
tree stage, 4 threads in trials (min)             35.0 (8 thr.)   39.8            41.1
================================================  ==============  ==============  ==============

Full-7's hold repair stopped short of its aim (-46.66 ps left); with the delay cells both trials reach the 10 ps margin. The windows of trial A moved few links (4,027 against 4,140), as expected once the parting point's variation outweighs a few picoseconds of nominal skew; trial B's families took the links with hold cells down to a quarter. Trial B has 1,597 families for the 37,147 flops of ``clk``.

The own skew check (``make check-skew``, placement parasitics with the platform's clock wire) on trial A's tree gave 120.4 ps at SS and 114.7 ps at FF, against 127.7 and 115.0 ps on full-7's, so the balance itself is not yet within 80 ps in that estimate; the estimate the balance uses (M5 clock wire) gives 60.2 ps. Which of the two the extracted layout follows is judged on the routed database.

Which estimate the extracted layout follows was then judged on full-6, the one routed and extracted database at hand: the slow-corner clock arrival of each of its 37,039 ``clk`` flops, from the sign-off's extracted SS parasitics, against the placement estimate with each clock-wire model on the same database (``set_wire_rc -clock``, one OpenROAD session per model, full-6's 6_final database)::

    model                 mean    spread  correlation  rms error  max error (ps)
    extracted (SS.spef)   548.6   133.0
    platform clock wire   589.5   165.3   0.591        18.8       66.4
    M5                    550.7   151.6   0.888         9.0       51.2
    M3                    568.9   155.4   0.758        12.8       51.0
    platform signal wire  576.4   155.4   0.766        12.4       51.7

The errors are each sink's arrival less the mean, against the same for the extraction. The M5 wire that the balance uses follows the extraction best, in the mean and sink by sink; the platform's clock wire, which the own check uses when no SPEF is given, overstates the spread. On trial B's tree the M5 estimate spans 521.3 to 583.4 ps over the flops (62.1 ps; the directory SRAMs' clock pins reach 600.6 ps and the request tracker's 619.8 ps, outside the balance), and the platform clock wire 131.4 ps with the macros. The own check's verdict is taken on extracted parasitics only.

A trial database also showed that ``global_connect`` skips cells held from change (``ODB-0383``): the 227 buffers that the balance adds had no supply connection in trial A's tree database. The tree's cells are joined to the supply nets before they are held since commit 6e9ecb0; trial B's database has no cell with an unconnected supply pin.

Trial B's links and global routing
----------------------------------

Trial B's tree then routed far worse globally than trial A's (below): 724 grid cells over capacity at the router's 5th extra iteration, 237 at its 10th and 167 at its 15th, against 83, 24 and 11 for trial A and 82 and 11 at the 5th and 10th for full-7. At three and a half minutes an iteration the route was stopped at its 16th iteration, after 64 minutes in the stage, with no database written. A family can spread over a whole band, and visiting it whole stretches the links. Measured on trial B's tree in a session that stitches the chains again (``scan_restitch``, flop centres, Manhattan length of each QN to SI link, hold cells passed through)::

    ordering                                        links     over 20 um  between leaves  between families
    plain path of leaves (as full-7)                287.7 mm  3,422       6,536           6,310
    whole families (trial B)                        368.3 mm  4,462       6,536           1,589
    windows of 8 leaves, families together          287.6 mm  3,411       6,536           5,994
    a family's leaves within 10 um of band          291.8 mm  3,608       6,536           4,884
    a family's leaves within 20 um of band          295.8 mm  3,747       6,536           3,951
    a family's leaves within 40 um of band          305.0 mm  3,789       6,536           2,982

Sibling leaves seldom follow each other along the path, so windows along it hardly group them. The flow now visits clusters, a family's leaves within 20 um of the band (``CCB_SCAN_REACH``), which adds 8 mm of links, a tenth of what whole families added, and halves the links that part above a family's net. Its hold cells are counted in the next run.

Routing
-------

Trial A's tree database went on to global routing first, since it was ready half an hour before trial B's. Pin access took 22 minutes, and the router needed 29 of its 30 extra iterations (51.5 minutes, two minutes an iteration at the end) to reach no overflow, against 13 for full-7's tree; five grid cells were still one track over at the 25th. The wire came out 1% longer (2.133 m against 2.110 m)::

    M2              603833        329967           54.65%             0 /  0 /  0
    M3             1265258        634836           50.17%             0 /  0 /  0
    M4             1420708        835736           58.83%             0 /  0 /  0
    M5             1630406        556579           34.14%             0 /  0 /  0
    M6             1300667        556391           42.78%             0 /  0 /  0
    M7             1222748        167373           13.69%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2133414 um

A route that needs 29 extra iterations is one bad draw from failing the stage, so the main route may now leave up to 50 grid cells over capacity for the detailed router (``-allow_congestion``, bounded by ``CCB_GRT_MAX_OVERFLOW`` in the hook, commit 0f3f868).

The stage then stopped in its hook, at the slew repair::

    clock tree: 6661 buffers kept from repair
    repair_design -verbose -cap_margin 20 -slew_margin 20
    [ERROR EST-0104] inconsistent parasitics state

The hook held the tree's cells with the version of commit 6e9ecb0, which let them go, joined them to the supply nets by ``global_connect`` and held them again, after the flow had estimated the global routes' parasitics. Full-7's third try, which only held the cells, had passed the same point. The supply connection now happens at the balance, before the cells are first held, and the hook only holds them (commit a159c69). Trial A's tree keeps its 227 unconnected balance buffers and goes no further; trial B's tree, built after commit 6e9ecb0, has none and was global-routed next with the hook of commit a159c69.
