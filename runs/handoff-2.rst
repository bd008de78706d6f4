handoff-2: hand-off views of the frozen RTL on run full-18's global route
=========================================================================

The frozen RTL (cbc92cc) has no layout after its ECO stage, so its hand-off views could not be built from a final database. They were built from run full-18's ``5_1_grt.odb`` (RTL cbc92cc, flow 76664f0, the end of the global-route stage, commit 8c89a97 for the view scripts), the latest database of the frozen RTL that exists. That database has no wires to extract, so the parasitics are the flow's global-route estimate, written in an openroad session of its own with the flow's constraints::

    load_design 5_1_grt.odb 5_1_grt.sdc
    read_sdc constraints/ccb.sdc; read_sdc constraints/ccb_scan.sdc; set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing -spef_file est.spef
    worst slack max -47.66
    worst slack min -8.71

The session wrote one file a corner (``est_slow.spef``, ``est_fast.spef``, the same 208 MB). ``est_slow.spef`` stood in for ``build/handoff-grt/spef/ccb_SS.spef``, and the TT and FF files are links to it, as for an extraction. The views then came from the Makefile's own rules with ``HANDOFF_BUILD=build/handoff-grt HANDOFF_ODB=.../5_1_grt.odb``: ``ccb.lef`` and the netlists (12 s), and ``lib/ccb_CORNER.lib`` and ``ccb_CORNER_hold.lib`` for the three corners, side by side on one thread each (``HANDOFF_STA`` given without its lock), about 18 minutes a corner for the setup model and the flat port timing, at 2.3 GB each. The GDS, the mode SDCs (which need ``make flat-timing``) and ``make handoff`` as a whole target were not run, since this stage has no GDS.

Check
-----

``python3 checks/handoff/check_views.py --build build/handoff-grt --corners 'SS TT FF' --threads 4`` (22 s)::

    ccb.lef: 1528 signal pins, supplies VDD VSS, obstructions on M1 M2 M3 M4 M5 M6 M7
    SS: 2987 port paths compared, largest difference -0.00 ps at apb_paddr[11] setup, output hold -0.00 to +0.00 ps, 2 path-delay paths not compared
    TT: 2987 port paths compared, largest difference +0.00 ps at apb_penable setup, output hold -0.00 to +0.00 ps, 2 path-delay paths not compared
    FF: 2987 port paths compared, largest difference -0.00 ps at apb_paddr[11] setup, output hold -0.00 to +0.00 ps, 2 path-delay paths not compared
    check-handoff: PASS

The three bad cases of ``tests/cases`` each fail it, run by the loop of ``make check-handoff-bad``: ``handoff_dropped_pin`` with 14 failures, ``handoff_late_hold`` with 740 and ``handoff_slow_arc`` with 1.

Margin through the setup models
-------------------------------

With each corner's setup model put in place of its hold model, the same check reads how far the setup model overstates the hold of the block's outputs:

======  ================================================  ==========================
corner  output hold read optimistic by the setup model    handoff-hold-1 (d918e7c)
======  ================================================  ==========================
SS      14.0 to 30.6 ps, worst at ``l2_wnotify_ready``    13.3 to 27.6 ps
TT      8.6 to 21.3 ps                                    8.3 to 19.0 ps
FF      5.7 to 16.4 ps                                    5.7 to 14.4 ps
======  ================================================  ==========================

These figures replace run full-14's in doc/integration.rst. They rest on the global route's estimate, not on an extraction, and will move once the frozen RTL's layout is routed through its ECO stage.

Not done
--------

The views are not of a routed, extracted or signed-off layout. No GDS view, mode SDC or flat timing was made from this database, and no top read the models.
