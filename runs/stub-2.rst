stub-2: the floorplan rules and the early sign-off on the stand-in
=================================================================

The second stand-in placement met setup with ideal clocks (+42.5 ps at the slow corner, 488 hold misses before any clock tree) at 56% utilization. It was the first input for ``flow/check_floorplan.tcl``, which failed it on three rules::

    FAIL macros: 8 problems, first u_directory.g_bank\[0\].u_bank.g_ram\[2\].u_ram.u_macro is off the placement grid
    FAIL layers_supply: 8 problems, first wire12262/VDD is not on a POWER net
    FAIL scan: 2597 problems, first rx_q\[116\]$_SDFF_PN0_ has SE off scan_en
    floorplan: 3 passed, 3 failed

The upper pair of each directory bank sat at 85.2 um, 42 um above the lower pair, which is no multiple of the 0.27 um rows. Its corner now goes up to the next multiple of 2.16 um, 1.2 um higher. The buffers that the resizer and the legalizer add had no supply connection until routing, so the place stage now ends with ``global_connect`` and ``check_power_grid`` (``flow/ccb/supply.tcl``). The scan enable net had been buffered more than 16 levels deep by the time the check traced it, so the check now follows up to 64 buffers.

The same database in ``signoff run --early`` failed one item of ``sdc`` in both modes::

    fail derate/func: u_phy: derated 5%, with a typical view only (at least 10% each way)

The PHY's three Liberty files carry the same figures, as the data sheet gives them for every corner, so sign-off treats the PHY as a typical-only view. The constraints now derate it by 10% like the SRAMs. ``lock``, ``placement`` (taps), ``constrained`` and ``exceptions`` passed, with 58,991 timed endpoints and 9 exceptions.

The next floorplan run stopped in the power grid check::

    [WARNING PSM-0039] Unconnected instance u_atomic.g_ram\[5\].u_ram.u_macro_2/VDD at location (1.161um, 4.986um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

These were tie cells that ORFS's floorplan places beside macro pins before the macros themselves are placed, so they lay at the core's west edge, off the rows. The grid check now treats the design as unplaced, and checks the grid alone, while any instance is still unplaced.

With the 10% derate on the PHY, the early sign-off of the same database passed every check it runs::

    PASS  sdc          23 of 23 items passed, 258 s
    SIGNOFF PARTIAL ccb (not signed off): 5 passed; not run: design, bench, ...
