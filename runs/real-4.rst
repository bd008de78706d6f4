real-4: placement of the RTL with every rule met
================================================

The same netlist as real-3 (commit c15cca8), with synchronizer stages found by name only, placed in 39 minutes on 4 threads: global placement 13.8 min, resize 7 min, legalization and the grid check 9.8 min. ``make check-floorplan`` passed every rule::

    pass outline (332.21 x 207.36 um, start 53.1%, placed 58.0%)
    pass phy_keepout (5.0 um)
    pass macros (25 placed)
    pass pins (1530 ports)
    pass layers_supply (signals to M7, grid on M1 M2 M3 M5 M6 M7 M8 M9)
    pass scan (38040 scan flops, chains of 4740/4741/4741/4741/4741/4741/4741/4741/113)
    floorplan: 6 passed, 0 failed

Setup misses by 96.4 ps at the slow corner with ideal clocks, again on the directory's one-cycle path from a bank 2 macro to its bypass registers. SLVT is 9.1% of the cells. The placer's congestion estimate was 4.39% of tiles over capacity (weighted 1.081), which it accepted in one round.

The picture (``real-4.png``, drawn by ``flow/layout_png.py`` from the placed DEF) shows cells in grey, the SRAMs' supply bars in red and the PHY keep-out hatched. The bank channels between the macro columns hold few cells: the placer draws the bank logic toward the column, where most of its other loads are, and away from the macro pins that the one-cycle path starts from.

CI's variant of the same flow (``make ci-place``, placement neither timing- nor congestion-driven, on a fresh folder) passed the same six rules, with placed utilization 59.1%; its global placement itself took 77 s.

Not judged here: hold (438 endpoints miss before any clock tree), routing, and the chains in simulation.
