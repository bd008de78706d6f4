full-9: the current flow from an empty build folder, to global routing
=====================================================================

Run full-9 rebuilds ``ccb`` from an empty build folder (RTL 00cb651) with the flow of commit a159c69 and the scan clusters of commit 5c6f2b7, whose files were copied into the run's copy of the tree while it placed (before its clock-tree stage started). It is the first run of the flow with synthesis keeping the group queue's flops apart (commit 6ff3a11), the kit's delay cells for hold, the supply joined at the balance and the bounded global-route overflow. It ran on four threads beside the detailed route of full-7 (ten threads), so its stage times are longer than alone (``make synth floorplan place cts grt FLOW_THREADS=4``).

Stage times
-----------

==============  ======================  ==========================================
stage           time (4 threads)        note
==============  ======================  ==========================================
synthesis       8.0 min                 119,628 cells
floorplan       3.2 min
placement       31.9 min
clock tree      57.5 min                hook 53.6 min, repair 30.4 min of it
global route    pin access 41.8 min,    beside the detailed router's first pass
                then see below
==============  ======================  ==========================================

Clock tree
----------

::

    clock balance round 1: 37040 sinks from 489.3 to 590.7 ps, median 546.4, window 522.5 to 577.5
    clock balance round 6: 37040 sinks from 522.5 to 590.7 ps, median 547.4, window 522.5 to 577.5
    clock balance round 6: 218 buffers added, 0 pins lifted, 46 slow leaf buffers resized or moved in all
    scan: clk chains of 4629 4629 4630 4629 4629 4630 4629 4630 flops stitched again by clock leaf, 3802 clusters of a family within 20 um
    [INFO RSZ-0046] Found 5710 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3901 hold buffers.
    worst slack max -32.35
    worst slack min 9.47

The balance left its window's top open (590.7 ps against 577.5), with 46 slow leaves resized or moved; full-7's placement closed it at 584.7 ps. Counted in the tree database by odb scripts: 6,319 hold cells (6,242 HB4xp67, 77 BUFx2), 2,545 scan links with hold cells of the 6,344 that jump between leaves (12 inside a leaf), 143,306 cells and macros, and no cell with an unconnected supply pin. On full-7's placement the same counts were 14,222 buffers and 4,140 links in full-7, and 4,673 cells and 1,041 links with whole families (run full-8, trial B), whose links overflowed global routing.

Global route
------------

With the scan links within 20 um, the router's 5th extra iteration had 70 grid cells over capacity, against 82 for full-7, 83 for full-8's trial A and 724 for trial B. At the 10th the router had 8 cells over, at the 15th 16, and the run was stopped in its 25th extra iteration, to leave the machine to CI before the session's end, so its global-route database was not written.

Sign-off's RTL comparison (``signoff run --only rtl`` on the placed database, two jobs) was started beside it and was stopped with the run, unfinished.
