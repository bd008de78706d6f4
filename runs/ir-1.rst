ir-1: the power grid against the 3% drop limit
===============================================

Run full-6 (RTL 00cb651, flow 4f714c9) failed the sign-off's ``ir`` check on both rails, worst at the west tracker macro in the pocket beside the PHY::

    FAIL  ir           0 of 2 items passed, 8809 s
            fail drop/VDD: 7.528 % (at most 3), 52.7 mV at u_req_tracker.g_ram[0].u_ram.u_macro (77.728, 19.104)
            fail drop/VSS: 7.3559 % (at most 3), 51.5 mV at u_req_tracker.g_ram[0].u_ram.u_macro (77.728, 18.72)

    Net              : VDD
    Total power      : 1.92e-01 W
    Worstcase voltage: 6.47e-01 V
    Average IR drop  : 7.45e-03 V
    Worstcase IR drop: 5.27e-02 V
    Percentage drop  : 7.53 %

The grid was changed in ``flow/ccb/pdn.tcl`` and ``flow/ccb/config.mk``, rebuilt on full-6's routed database and measured again. The derivation of the new grid is in ``doc/floorplan.rst`` (Power grid). All figures rest on the kit's typical-only SRAM views and on the macro power of ``signoff/ccb.limits.toml``, so they are estimates.

Cause
-----

The sign-off fed each net over its block pins, the fifteen M9 straps a net over their whole length, so no drop accrued in M9 and little in M8. The drop accrued in M6. With the M7 straps 43.2 um apart, the M6 straps carried each pocket macro's current sideways for up to 20 um. The PHY blocks M1 to M7 over its footprint, so the three lowest M6 rows of each net end 4.2 um short of the PHY on the west and start 3.3 um past it on the east, and the M7 straps at x = 142 and 185 um start above the PHY. The tracker pair (10.8 mA a macro) was thus fed only by the M7 straps at x = 56 and 99 um, and the M6 to M7 vias of the one at x = 99 um carried 5.1, 4.6 and 4.3 mA in the current file. The SRAM grid's halo cut only the core M5 straps over each macro. The macros' own M5 straps reached every M6 row that crosses them, so the halos were not the cause.

The drops by layer below were reconstructed from the sign-off's current file, with the kit's sheet and cut resistances, as the least sum of current times resistance from the M9 straps to each node. The worst node reads 55.0 mV against the tool's 52.7 mV.

======================  ====  ====  ====  ==========  ==========
worst drop (mV)         M8    M7    M6    M5 and M4   M1 and M2
======================  ====  ====  ====  ==========  ==========
VDD, south-west pocket  4.1   8.0   47.6  55.0        39.5
VDD, east wing          4.0   9.9   31.0  33.2        26.3
VDD, column             2.1   5.0   12.6  12.7        13.7
VSS, south-west pocket  5.1   8.0   43.9  52.4        32.0
======================  ====  ====  ====  ==========  ==========

About 40 mV of the tracker's 53 mV accrued along M6, and 7 mV in the macro's own M5 straps and their vias. The drop map (``ir-1-before.png``, VDD at every cell and macro pin, 0 to 3% from blue to red, dark red above 3%) also shows the cells in the directory banks' channels and in the pockets above 3%.

Change
------

===================  =====================  ====================
setting (um)         full-6                 now
===================  =====================  ====================
``CCB_PDN_M7``       0.544 0.544 43.2 10.8  0.544 0.544 5.4 2.7
``CCB_PDN_SRAM_M5``  0.12 0.072 2.16 0.5    0.12 0.072 1.08 0.5
===================  =====================  ====================

The M7 straps are 5.4 um apart, so every macro has an M7 pair over it and M6 carries current at most 2.7 um. They take about a fifth of the M7 tracks, where global routing in full-6 used 2.8%. The SRAM grid's M5 straps, now set by ``CCB_PDN_SRAM_M5`` in place of a pitch written into ``pdn.tcl``, are 1.08 um apart, which halves each strap's current and doubles the M5 to M6 vias at each macro. M2, M6, M8, M9 and the core M5 straps are unchanged.

The six V6.S.1-2-3 markers of full-6 do not lie in the grid's via arrays. Each is between two of the router's single VIA67 cuts on neighbouring M7 tracks, 64 nm apart centre to centre (32 nm between cuts), for example at (187.472, 90.320) and (187.536, 90.320), 1.4 um from the nearest grid strap. The grid's M6 to M7 arrays at a cut pitch of 0.078 um leave 46 nm between cuts and gave no marker. The core grid keeps that pitch, and no macro grid connects M6 to M7, so the markers remain for routing to clear.

Measurement
-----------

The old grid's special wires, vias and M9 pins were removed from full-6's ``6_final.odb`` in an openroad session (4 threads), the new ``pdn.tcl`` was run with full-6's flow settings and the new ``CCB_PDN_*`` values, and the database was written to the scratch folder. ``check_power_grid`` found every shape connected on both nets. pdngen warned 896 times (124 times in full-6's floorplan) that it placed no M5 to M6 via where an SRAM M5 strap ends on the edge of a VSS M6 strap, without loss of connection. Building the grid took 316 s.

Both trials are on run full-6's placement and routing. The sign-off's ``ir`` check was run on the database of trial 1 alone, from a copy of ``signoff/ccb.toml`` whose ``odb`` names it (``signoff run ... --only ir -j 4``). It runs the power check first, on the same netlist and routing as full-6. A stand-in beside it, openroad's ``analyze_power_grid`` with full-6's instance power (``power.macro_mw`` added), the kit's resistances and the M9 pins as the only sources, gave the same figures within 0.01 points.

==========================  ==========  ==========  ==============================================  ======================================
database                    VDD drop    VSS drop    worst instance                                  run time
==========================  ==========  ==========  ==============================================  ======================================
full-6, sign-off ``ir``     7.53%       7.36%       ``u_req_tracker.g_ram[0].u_ram.u_macro``        8,809 s in the whole run, about 3 min a rail in the solver
trial 1, sign-off ``ir``    1.26%       1.23%       ``hold26310`` (VDD), ``hold22244`` (VSS)        1,698 s with the power check, about 3 min a rail in the solver
trial 1, stand-in           1.27%       1.23%       ``hold26310`` (VDD), ``hold22244`` (VSS)        220 s (VDD), 208 s (VSS)
trial 2, stand-in           1.27%       1.24%       ``hold26310`` (VDD), tracker macro 0 (VSS)      175 s (VDD), 188 s (VSS)
==========================  ==========  ==========  ==============================================  ======================================

The sign-off's lines on trial 1::

    PASS  ir           2 of 2 items passed, 1698 s
            note: static, with ideal supplies: VDD over its 15 pin shapes on M9; VSS over its 15 pin shapes on M9

    drop/VDD  1.2649 % (at most 3), 8.85 mV at hold26310 (182.439, 35.37)
    drop/VSS  1.2347 % (at most 3), 8.64 mV at hold22244 (74.439, 206.28)

Trial 2 kept the SRAM M5 straps at 2.16 um with the new M7 straps. Its worst VDD cell is the same, and the tracker macros drop 1.13% on VDD in place of 0.85%, so the denser SRAM M5 straps lower the macros' own drop and hardly either rail's figure. They can be given back to routing over the macros if M5 is short there.

On trial 1 the tracker macros drop 0.85% and the PHY 1.24%. The worst VDD cells lie just north of the PHY keep-out, where no M7 strap can pass over the PHY, and the worst VSS cells on the north edge. ``ir-1-after.png`` is trial 1's VDD map from the sign-off on the same scale. Both maps are drawn by ``flow/ir_map.py`` from the sign-off's ``VDD.voltage.csv``.

Not checked
-----------

The grid was not taken through a new flow run. Routing around the denser M7 and SRAM M5 straps, the deck's rules on the new straps and the effect on timing are unchecked until then. The reconstruction by layer reads up to a third above the tool on trial 1, so its trial figures in ``doc/floorplan.rst`` serve only to rank the layers.
