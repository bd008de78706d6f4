Run full-17
===========

Run full-17 rebuilds run full-16 on a new machine, whose build folder started empty since full-16's went with the old one: the frozen RTL of commit cbc92cc, the flow of commit 76664f0 through the detailed route (later commits change only the ECO stage, the records and the README), ``make synth floorplan place cts grt route-more`` at ``FLOW_THREADS=12`` in the main checkout, from 12:43 on 2026-12-25. Beside it ran one CI run (3 cores, first 20 minutes) and, during the global-route repair, the ECO stage's stand-in trials on 2 threads (runs/full-16.rst, "ECO stage, first start").

Repeat of full-16
-----------------

Every figure read so far is full-16's: 120,334 cells at synthesis, the die of 330.912 x 208.440 um at 53.2% starting utilization, -16.78 ps of setup and +7.44 ps of hold after the tree, 2,110,042 um in the main global route, the trim's 20 resized drivers and 2,519 delay buffers with the clock pins at 595.7 to 715.3 ps (53.1 ps from the 1st to the 99th percentile), and the repair's 1,227 slew buffers, 503 resized cells and 3,453 hold buffers, ending at::

    worst slack max -47.66
    worst slack min -8.71
    tns max -1960.66

So at 12 threads the flow repeats from synthesis to the end of the global-route stage on another machine of the same kind.

Stage times
-----------

===================  ==========  ==============================================================
stage                minutes     note (full-16's minutes)
===================  ==========  ==============================================================
synthesis            3.8         (4.1)
floorplan            1.4         (2.0)
placement            20.4        (22.0, with the floorplan built again)
clock tree           19.0        (17.2)
main global route    21.1        (19.9)
clock trim           5.5         (6.0)
global-route repair  63.5        beside the ECO stand-in trials (51.2)
===================  ==========  ==============================================================

Detailed route
--------------

The router (``make route``, 12 threads) started at 14:58 on ``5_1_grt.odb`` and repeated full-16's counts:

=====  ==========  =======  ============================
pass   violations  minutes  full-16 (second start)
=====  ==========  =======  ============================
0      89,239      about 55 89,239 in 40.5 (46.5 with pin access)
1      18,485      about 88 18,485 in 54.1
=====  ==========  =======  ============================

The first pass ran beside the ECO stand-in trials (1 thread, up to 13 GB) and the second beside a CI run; with the router at its peak of about 48 GB that pushed it into swap (up to 4.7 GB, and 130 MB/s of paging out in the second pass), which is the likely cause of its slower passes. At that pace the route would have ended after 20:00, so it was stopped at 17:30, at the start of its third pass; a route of this size needs the machine to itself for its first three passes.

Clock slew on the global route
------------------------------

Full-16's clean route had clock slew over the sign-off's 60 ps at TT at 141 clock pins. To find which cells make it, a reading session (1 thread, beside the detailed route) timed this run's ``5_1_grt.odb`` with the global route's estimate at TT alone, and again at SS alone, with the kit's views of each corner:

- at TT, 91 of 37,253 register clock pins are over 60 ps, on 19 nets; 76 of them are on 9 nets driven by the trim's delay buffers (``clktrim_1_*``, ``BUFx4``), each driving 7 to 18 flops over 50 to 142 um, with 53 to 70 ps of slew already at the buffer's output; 10 more nets have strong drivers (``BUFx8`` and ``BUFx12f``, 11 to 39 ps at the output) and slow far pins on long wires, the worst 130.7 ps at the one far pin of a 117 um leaf of ``g_bank_gate[3]``;
- the slew at SS is 1.44 times that at TT at the median (1.03 to 1.51 over the pins above 30 ps at TT, the low end on nets whose slew is the wire's); every pin over 60 ps at TT but one is over 72 ps at SS, and 575 pins are over 72 ps at SS.

The ECO stage's trim therefore gets a slew step after its rounds (``CCB_ECO_CLOCK_SLEW`` = 72 ps at SS): the drivers of the pins over it get stronger cells where that keeps the clock's pins in the band. It serves the weak drivers; a slow far pin on a long wire needs the net cut or routed anew, which the stage does not do.

The ECO stage on a stand-in
---------------------------

With the route stopped, the whole ECO stage's session (``flow/ccb/eco.tcl`` of commit 309517a, 8 threads, 28 minutes) ran on this run's ``5_1_grt.odb`` in place of a routed database, with the global route's estimate written as its SPEFs, so every figure here rests on the estimate and none on an extraction::

    eco clock on the extraction: 37110 pins, min 579.3, p1 593.2, median 612.0, p99 643.1, max 667.7 ps; spread 88.4 ps
    eco clock round 1: 37110 pins, min 586.6, p1 592.5, median 611.7, p99 642.4, max 656.6 ps; spread 70.0 ps
    eco clock slew: 466 pins over 72.0 ps on 46 nets
    eco clock slew: 44 drivers made stronger; 23 pins on 6 nets still over 72.0 ps
    eco: 58 cells of the trim
    eco: 116 nets of the trim keep the estimate, 109 of them left out of the extraction
    worst slack max -82.19
    worst slack min -78.45
        final |     105 |     281 |       75 |      0 |     8 |    -0.0% |  -21.331 |   -17177.4 |      -49.0 |      5 | u_port_inval.u_gate_main.u_icg/ENA
    [INFO RSZ-0032] Inserted 1131 hold buffers.
    eco: 1884 cells added, resized or moved
    eco: 3752 nets to route again

The session ran to its end and wrote its database. After the trim the worst setup and hold slacks read -82.2 and -78.5 ps, against -47.7 and -8.7 ps at the end of the global-route stage; which of the trim's changes cost them was not traced. The repair then took setup to -21.3 ps, short of its 10 ps margin, and hold to +12.4 ps with 1,131 hold buffers, short of its 15 ps margin.

The written database had seven cells without a supply net, the trim's delay buffers (``clkeco_*``): the stage held them from change before its closing ``global_connect``, which skips held cells (ODB-0383). Since commit 2cdcc37 the stage lets the tree go for ``global_connect`` and holds it again, as the global-route stage does, and stops if any cell is left without a supply net; on the stand-in's database that step left none.

Not run
-------

The rest of the detailed route, the ECO stage, the GDS, the whole sign-off and the hand-off views.
