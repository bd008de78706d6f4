real-5: the RTL of commit 66baf6f through the whole place stage and its checks
==============================================================================

``make place check-floorplan early`` on a fresh folder, with the RTL of commit 66baf6f and the flow as committed, on 8 threads: 51 minutes in all, of which synthesis took 4.9 min, the floorplan 5.5 min, global placement 13.8 min, resize 8 min, legalization with the grid check 11.3 min, the floorplan rules 3 min and the early sign-off 4.5 min. The RTL synthesized to 119,349 cells (37,013 flops, 19,732 um2 of cells), so the outline came out at 328.320 x 205.200 um::

    outline: cells 19732 um2, macros 16010 um2, core 328.320 x 205.200 um at 53.1%
    pass scan (37003 scan flops, chains of 4611/4611/4611/4612/4611/4611/4611/4612/113)
    floorplan: 6 passed, 0 failed
    PASS  sdc          23 of 23 items passed, 272 s
    SIGNOFF PARTIAL ccb (not signed off): 5 passed; not run: design, bench, ...

Setup misses by 154 ps at the slow corner with ideal clocks, now on the egress request header queue, whose entries load from a path of about 1,090 ps; the directory path is no longer the worst. TNS grew to -226 ns, against -18 ns in real-4, as the new header queue fails on many bits at once::

    u_egress.u_request_headers.g_entry[0].entry[45]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  932.14 1086.51 -154.37 (VIOLATED)

=====================================  ==========  ==========
figure                                 real-4      real-5
=====================================  ==========  ==========
cells after synthesis                  125,812     119,349
worst setup slack (ideal clocks)       -96.4 ps    -154.4 ps
TNS                                    -18,107 ps  -226,074 ps
hold misses before the tree            438         279
congestion, tiles over capacity        4.39%       4.91%
utilization after placement            58%         58%
SLVT share                             9.1%        9.2%
=====================================  ==========  ==========

Not judged here: hold, slew and capacitance before the tree, routing, and the chains in simulation.
