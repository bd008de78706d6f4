Run full-18
===========

Run full-18 rebuilds run full-16 once more on a new machine, whose build folder started empty: the frozen RTL of commit cbc92cc and the flow of commit 76664f0 through the global-route stage (the checkout at 8c89a97), ``make synth floorplan place cts grt`` at ``FLOW_THREADS=12``, from 23:53 on 2026-12-25. Its aim was the database that the ECO stage and the hand-off views start from. The detailed route, which takes 4 h 20 min alone on twelve threads, could not end in the same session, so the session used the global-route database to trace the ECO stage's loss of timing on the stand-in, to build the hand-off views (``runs/handoff-2.rst``), and to read the router's first pass.

Repeat of full-16
-----------------

Every figure is full-16's and full-17's: 120,334 cells at synthesis, the die of 330.912 x 208.440 um, -16.78 ps of setup and +7.44 ps of hold after the tree, the trim's 2,519 delay buffers with the clock pins at 595.7 to 715.3 ps, and the repair's 1,227 slew buffers, 503 resized cells and 3,453 hold buffers, ending at::

    worst slack max -47.66
    worst slack min -8.71
    tns max -1960.66

Beside the flow ran a testbench build that was stopped (Verilator on two cores, 45 minutes, during placement and the tree) and ``make bench`` on three cores during the main global route, which is the likely cause of the slower stages.

===================  ==========  ===================
stage                minutes     full-17's minutes
===================  ==========  ===================
synthesis            6.9         3.8
floorplan            2.9         1.4
placement            25.8        20.4
clock tree           27.8        19.0
main global route    33.2        21.1
clock trim           9.4         5.5
global-route repair  68.4        63.5
===================  ==========  ===================

The ECO stage's loss on the stand-in
------------------------------------

Run full-17's stand-in of the ECO stage (this database, with the global route's estimate written as its SPEFs) had read -82.2 ps of setup and -78.5 ps of hold after the trim, against -47.7 and -8.7 ps before it, and the cause was not traced. A session that repeats the stage's steps on this run's ``5_1_grt.odb`` with reports between them (8 threads, the SPEFs from ``estimate_parasitics -global_routing -spef_file`` in a session of their own) found it:

====================================================================  ==========  =========  ==============
step                                                                  setup (ps)  hold (ps)  setup TNS (ps)
====================================================================  ==========  =========  ==============
A. the SPEFs read, before the trim                                    -42.28      -9.46      -970.3
B. after the trim and its incremental route, on the SPEFs             -42.28      -9.46      -975.7
C. ``estimate_parasitics -global_routing`` after that route           +50.73      -108.35    0
D. the SPEFs read again without the trim's 116 nets (repair's start)  -82.19      -78.45     -4,331.9
====================================================================  ==========  =========  ==============

The trim itself costs nothing (A to B). The estimate set after the trim's incremental route leaves every driver of the design without parasitics, with no message: ``report_parasitic_annotation`` reads 147,315 unannotated drivers, and each of the six nets probed reports 0.00 fF of wire, so setup looks met and hold 108 ps short. Reading the SPEFs again gives most nets their wire back, but the trim's nets, which were kept out of them to take the estimate, stay without wire. They are tree nets, so the branches that the trim touched come out early. In D the worst hold path is launched from ``u_ingress.u_request_buffer.g_entry[17]``, whose clock reaches its flops at 429.6 ps against about 600 ps, because ``clknet_0`` of that entry tree, under a buffer that the trim made stronger, carries 3.4 fF in all against 20.7 fF with its wire.

The same estimate behaves in three shorter sessions on this database: set on the loaded guides it reads -47.66 and -8.71 ps (the stage's own figures), after an empty incremental route the same, and after an incremental route in which one tree buffer was swapped for a stronger one the same, with 17.34 fF of wire on that buffer's net. With the tree's slew step alone (``CCB_ECO_SKEW_BAND`` at 1000 ps, 45 swaps and no delay buffer) the estimate after the route again left 147,321 drivers without parasitics. So a trim of several swaps inside one incremental route is enough; which of its operations breaks the estimate was not found.

Fix
---

The trim now runs in a session of its own (``flow/ccb/eco_trim.tcl``), which writes ``5_3_eco_trim.odb`` and a list of the trim's cells and new nets. The repair's session (``flow/ccb/eco.tcl``) loads that database, reads the SPEFs, sets the estimate before anything changes, as the shorter sessions above did, and reads the SPEFs again over it. Every net that the extraction holds, the trim's among them, keeps its extracted wire: a resized driver leaves its route as it was, and a delay buffer sits where the early sinks that it took were. Only the delay buffers' new nets take the estimate. The session counts the drivers without parasitics (``report_parasitic_annotation``) on the extraction alone and on the estimate, and stops if the estimate leaves more of them.

The two sessions ran on the stand-in (6 threads each, about 7 minutes and 5 GB each), the second stopped before the repair::

    eco trim: 58 cells of the trim, 7 new nets
    eco: 1673 drivers without parasitics on the estimate, 1680 on the extraction, 7 new nets of the trim
    worst slack max -44.24
    worst slack min -9.46

The trim gave the figures of full-17's stand-in (spread 88.4 to 70.0 ps, 44 drivers made stronger by the slew step). The 1,673 drivers that neither covers begin with input ports and macro output pins (the whole list was not read), and the extraction also lacks the 7 new nets. The repair now starts at -44.24 ps of setup and -9.46 ps of hold, 2.0 ps of setup below the untrimmed figures, against -82.19 and -78.45 ps before the fix. The repair and the ECO route were not run on the stand-in.

The check was run once on the single-session order, with the stage's own lines after the trim's incremental route (``bad_order.tcl`` in the session's folder, not kept)::

    eco: 147315 drivers without parasitics on the estimate, 1673 on the extraction, 7 new nets of the trim
    Error: bad_order.tcl, 37 eco: the estimate leaves 147315 drivers without parasitics, the extraction 1673

Detailed route, first pass
--------------------------

``make route`` started at 03:14 on ``5_1_grt.odb`` at ``FLOW_THREADS=6``, beside the sessions above, to read the first pass's memory at half the threads. Pin access took 17 minutes. The first pass reached 60% of its work areas in 58 minutes, with 48,565 violations at that point, and was stopped at 04:41 for the session's end. The router's own memory figure rose to 33.4 GB at 20%, against a peak of 47.8 GB at twelve threads in full-16, so half the threads cut the first pass's memory by about a third, and with the sessions beside it the pass took more than twice as long. Passes by type and layer were not reached.

Not run
-------

The detailed route to its end, the ECO stage's repair and route, the GDS, the whole sign-off and the hand-off views of a final database. The session ended with its runs stopped, and the build folder is expected to go with the machine.
