real-6: the RTL of commit 00cb651 through placement, setup met with ideal clocks
================================================================================

``make place FLOW_BUILD=build/flow-rtl2 FLOW_THREADS=4`` with the RTL of commit 00cb651 and the flow as committed then (the place stage is unchanged since). Setup was read with ``report_checks`` after ``estimate_parasitics -placement``, at the slow corner with ideal clocks, 5% OCV and 30 ps uncertainty. No endpoint misses: the worst path has 8.3 ps to spare, against -154.4 ps in real-5::

    8.3  u_directory.g_bank[3].u_bank.d2_half$_DFF_P_/QN  u_inv_tracker.waiting[5]$_SDFF_PP0_/D
    12.3 u_ingress.u_request_buffer.head_select[1]$_SDFFE_PP0P_/QN  u_directory.g_bank[2].u_bank.g_ram[3].u_ram.u_macro/ce_in
    13.5 u_atomic.bypass_key$_SDFFE_PP0P_/QN  u_atomic.bypass_select[23]$_SDFFE_PP0P_/D

The paths that missed in real-5 were fixed in the RTL, each from its placed path (commits 301f4b7, 8d88e69, 0f2441f and 00cb651). The input port registers and the order queue run on the ungated clock, so a pin's valid no longer goes through a 21-input OR into the ports' root clock gate. Each directory bank keeps its own copy of the D2 operation, and the bypass flags no longer go through ``write_busy``. The atomic unit registers its probe hit, the request path decodes the head opcode as the beat loads, and the request buffer's head valid is a register. The directory lookup is still one cycle, with 31.9 ps to spare from the macro to the D2 word. An intermediate placement of commit 0f2441f (``build/flow-rtl1``) read -56.9 ps and -6,805 ps on 252 endpoints.

============================================  =============  =============  =============
path                                          real-5         0f2441f        real-6
============================================  =============  =============  =============
probe hit to request header queue entries     -154.4 ps      +69.0 ps       +149.3 ps
atomic match tables                           -118.0 ps      -20.2 ps       +13.5 ps
``l2_iack_valid`` to the ports' clock gate    -120.7 ps      +145.5 ps      +307.4 ps
request tracker macro write data              -98.9 ps       +84.3 ps       +93.3 ps
directory bank bypass flags                   -75.6 ps       -56.9 ps       +12.9 ps
D1 tag parity register                        -15.9 ps       -6.1 ps        +46.5 ps
whole design, WNS                             -154.4 ps      -56.9 ps       +8.3 ps
whole design, TNS                             -226,074 ps    -6,805 ps      0
============================================  =============  =============  =============

``make check-slvt`` and ``make check-utilization`` on the placed database::

    standard cells 119,092: RVT 60,104, LVT 47,496, SLVT 11,492
    PASS slvt_share: 9.6% SLVT (11,492 of 119,092 standard cells)
    utilization 57.34%, +4.3 points from the starting target of 53%, limit 65%

``flow/check_floorplan.tcl`` on the same database passes every floorplan rule::

    pass outline (328.75 x 205.20 um, start 53.1%, placed 57.7%)
    pass scan (37136 scan flops, chains of 4627/4628/4628/4628/4628/4628/4628/4628/113)
    floorplan: 6 passed, 0 failed

The design synthesized to 119,552 cells (119,349 in real-5), 38,943 um2 of cells and macros at 58% of the core. The bench passes all twelve runs on commit 00cb651 with the same figures.

Not judged here: hold, the clock tree and routing. With the tree built, the first full pass on the RTL of real-5 (run full-1) showed that the clock tree, not the logic, then sets the slack.
