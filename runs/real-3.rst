real-3: first placement of the RTL
==================================

With scan enable connected at stitching, the RTL of commit c15cca8 placed in 43 minutes on 8 threads: global placement 14 min, resize 8.5 min, legalization and the grid check 11.5 min, the rest synthesis of the database, floorplan and checks. The placer reached its congestion target in one round::

    [INFO GPL-0042] Number of overflowed tiles: 9364 (4.33%)
    [INFO GPL-0090] Routability finished. Target routing congestion achieved succesfully.
    scan: clk chains of 4740 4741 4741 4741 4740 4741 4741 4741 flops
    scan: pclk chains of 113 flops

Setup misses by 144.6 ps at the slow corner with ideal clocks, on the directory's one-cycle path in bank 2. The path leaves the macro at its pin edge (x 272 um), but most of its 16 gates sit west of the bank (x 232 to 235 um) rather than in its channel, and one gate sits at x 157 um in the middle of the column, which costs about 100 ps of wire there and back::

    u_directory.g_bank[2].u_bank.g_ram[1].u_ram.u_macro/rd_out[27]   239.8
    _176348_/Y                                                       982.9   156.978 125.82
    u_directory.g_bank[2].u_bank.bypass[2]$_SDFF_PP0_/D             1090.5
    worst slack max -144.62

The early sign-off of this database passed every check it runs (``SIGNOFF PARTIAL``, 158,500 timed endpoints, 9 exceptions). ``make check-floorplan`` passed five of its six rules and failed the scan rule::

    pass outline (332.21 x 207.36 um, start 53.1%, placed 58.1%)
    FAIL scan: 1 problems, first reset_regs$_DFF_P_ was not swapped
    floorplan: 5 passed, 1 failed

The swap had treated every flop fed by a synchronizer stage as a stage, so the unit reset register behind the core reset synchronizer kept its plain flop. Stages are now found by name only, which covers the second stage that synthesis renames after ``sync_out`` (10 stages kept).

What was not judged: hold (437 endpoints miss before any clock tree), slew and capacitance, routing, and the scan chains in simulation.
