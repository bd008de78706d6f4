full-1: the first clock tree and global route, on the placed database of run real-5
===================================================================================

The flow's clock tree, repair and routing stages of commit 8f8bdd0 were run on the placed database of run real-5 (RTL 66baf6f), on 8 threads, with ``SKIP_INCREMENTAL_REPAIR=1`` and ``SKIP_REPORT_METRICS=1`` on the command line to save time. Figures are at the slow corner with placement parasitics and the clock wires estimated on M5, unless a line says otherwise.

Clock tree
----------

The first attempt hung each macro clock pin on the nearest leaf by the macro's centre, which put the PHY on a delay chain of the latency balancing and the two tracker macros about 100 um from their leaf, unbuffered. The tracker macros' clock then arrived at about 1,017 ps against 669 to 816 ps at the flops, and the PHY's receive data missed hold by 458 ps. The fix measures from the pin, takes only leaves that drive registers, and gives a macro more than 20 um from its leaf a buffer of its own (commit 90716d6). The macros then arrive at 718 to 823 ps.

The same attempt found 32,762 endpoints missing hold, and hold repair had inserted about 7,000 buffers when it was stopped. Almost all were scan links (``QN`` straight to the next flop's ``SI``) between flops on different leaves, clocked up to about 50 ps apart at the fast corner::

    404.69 ^ u_ingress.rx_data[306]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    441.81 v _191090_/SI (SDFHx4_ASAP7_75t_L)
    450.63 ^ _191090_/CLK (SDFHx4_ASAP7_75t_L)
    -10.30   slack (VIOLATED)

Stitching the chains again after the tree, leaf by leaf within the same bands (commit 8f8bdd0), took the scan links that miss hold from 19,606 to 1,892 on that tree, and the functional misses stayed at about 2,100.

=====================================  ================  =================
figure                                 first attempt     full-1
=====================================  ================  =================
macro clock arrival                    up to 1,017 ps    718 to 823 ps
hold endpoints before repair           32,762            7,672
hold buffers inserted                  over 7,000, cut   16,985
worst hold after repair                not reached       -85.6 ps
worst setup after repair               -553.7 ps         -553.3 ps
=====================================  ================  =================

Two faults of the clock structure remain. The flops' clock arrives between 641 and 816 ps (1% to 99% of the flops between 656 and 762 ps), so the skew across flops and the PHY clock pin is about 175 ps against the 80 ps limit. The builder balances the branches behind the unit gates and the entry gates only coarsely, and an attempt to add delay after the early gates overshot and made the spread wider (745 to 914 ps), so it was not kept. The unit gates at the root are clocked at about 160 to 580 ps, while the flops that make their enables are clocked near 800 ps, so the enables miss by up to 553 ps at the gates (``u_gate_ports.u_icg/ENA``). The RTL now takes the port input registers off the root gate (commit 301f4b7), which this run does not include.

Global route
------------

Global routing reached no overflow on every layer in 3 min 53 s, after pin access of 11 minutes::

    Layer   Resource  Demand   Usage (%)  Overflow
    M2      1239998   592695   47.80%     0
    M3      1861328   798782   42.91%     0
    M4      1417605   712833   50.28%     0
    M5      1496916   375889   25.11%     0
    M6      1132008   427841   37.79%     0
    M7      1166721    25507    2.19%     0
    Total   8314576  2933547   35.28%     0

    Total wirelength: 2022519 um
    Routed nets: 145387

Detailed route
--------------

Detailed routing did not fit the machine's 48 GB. Its first pass grew by about 1 GB for every percent of the block it finished, with 8 threads and again with 6, so the memory is held for the routed block and not per thread::

    8 threads:  Completing 10% with 0 violations.      memory = 17696.35 (MB)
                Completing 30% with 21662 violations.  memory = 38759.41 (MB)
    6 threads:  Completing 10% with 0 violations.      memory = 17271.59 (MB)

Both runs were stopped before the machine ran out of memory, at 30% and near 20%. The block holds 145,387 nets after the tree, the hold buffers and the 2,661 scan-link buffers that the second stitch removed. The next attempt needs fewer cells (most of the 16,985 hold buffers follow from the tree's spread) or a router setting that holds less, and is judged by the first pass's memory at 10% and 30%.

Not judged here: timing with global-route parasitics, since incremental repair was skipped, and everything after global routing.
