handoff-hold-1: hold models of the hand-off views on run full-14's clock tree
=============================================================================

The Liberty models that ``make handoff`` writes hold one clock-to-output table per output, and OpenSTA's ``write_timing_model`` fills it from the late arrival at the output. The command has no option for the early arrival, and no scene or analysis setting reaches it, since it reads the late arrival for every clocked output arc. A top that timed hold through these models read every output's hold optimistic, and ``check_views.py`` allowed up to 30 ps of that. This run adds a hold model per corner (``lib/ccb_SS_hold.lib``, ``_TT_hold``, ``_FF_hold``) and holds the hold side to the check's 1 ps tolerance.

The views were built from run full-14's clock-tree database (``4_cts.odb``, RTL and flow at commit d918e7c), copied from the run's build folder once the stage had finished. That stage has no routing to extract, so the parasitics are the placement estimate, written once in openroad and used at all three corners like the extracted SPEF::

    read_db 4_cts.odb; read_sdc 4_cts.sdc
    source $FLOW_HOME/platforms/asap7/setRC.tcl; set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file build/handoff/spef/ccb_SS.spef

The clock wire is the clock-tree stage's own (M5). The LEF and netlists came from ``make build/handoff/ccb.lef HANDOFF_ODB=...``, and the models from ``make build/handoff/lib/ccb_CORNER.lib`` and ``ccb_CORNER_hold.lib`` with the session command given on the command line (``HANDOFF_STA``), one thread a session and two sessions at a time.

Cause
-----

Early and late arrivals differ even with the derates removed. The kit's input pins carry capacitance ranges (``rise_capacitance_range (0.821329, 1.12356)`` on the input of ``BUFx10_ASAP7_75t_R`` at SS), and the early arrival is timed at the low end, so every net, delay and slew on the clock and data paths differs between the two. The first wire from the clock port shows it, with no cell before it (early, then late, at SS)::

      5.32    1.68    1.68 ^ wire22414/A (BUFx6f_ASAP7_75t_SL)
      5.72    1.81    1.81 ^ wire22414/A (BUFx6f_ASAP7_75t_SL)

The reference register of ``clk`` arrives at 487.8 ps early and 505.6 ps late at SS, and ``u_port_wnotify.pin_ready`` (driving ``l2_wnotify_ready``) at 493.8 and 503.8 ps.

A first hold model set a clock latency equal to the early arrival on the clock pins of the 748 registers that reach an output, so that the late clock arrival would be the early one. At SS it left the outputs' hold 3.4 to 15.7 ps optimistic, because the clock-to-Q and the data path after the register keep their late delays. It also made inputs' hold optimistic where the capturing register reaches an output too (``apb_penable`` is captured by ``u_apb.apb_pready``, which drives ``apb_pready``): 35.6 ps through the model against 27.2 ps flat. The latency was dropped.

Fix
---

``flow/handoff/liberty_hold.tcl`` reads each output's early and late arrival from the flat timing without derates, per launching clock and output edge, and writes the corner's model again with each output's ``cell_rise`` and ``cell_fall`` tables of its clock-to-output arcs moved by the early less late arrival. Everything else, the inputs' hold arcs included, is the setup model's. The scan outputs, which ``func`` leaves false, are read from the timing graph as the model is, so their arcs move too. The session stops if an arc has no early and late arrival or an arrival has no arc. ``check_views.py`` now times setup through ``ccb_CORNER.lib`` and hold through ``ccb_CORNER_hold.lib``, and holds every port path to 1 ps.

Results
-------

``check-handoff`` on the views of this database, in ps. The first column puts the setup model in the hold model's place, which is what the check allowed before.

======  ==================================  =================================  ==============================
corner  output hold, setup model (before)   output hold, hold model (after)    largest difference, all paths
======  ==================================  =================================  ==============================
SS      +13.31 to +27.64                    -0.00 to +0.00                     +0.00
TT      +8.30 to +18.98                     -0.00 to +0.00                     +0.00
FF      +5.66 to +14.38                     -0.00 to +0.00                     -0.00
======  ==================================  =================================  ==============================

A positive figure reads the hold through the model that much more than flat. Each corner compares 2,987 port paths, and leaves out the 2 bounds from the resets. The before figures are close to run full-6's (14.0 to 25.0 ps at SS in ``runs/flat-timing-1.rst``).

With the hold models in place the check passes at every corner::

    SS: 2987 port paths compared, largest difference +0.00 ps at apb_paddr[10] setup, output hold -0.00 to +0.00 ps, 2 path-delay paths not compared
    TT: 2987 port paths compared, largest difference +0.00 ps at apb_penable setup, output hold -0.00 to +0.00 ps, 2 path-delay paths not compared
    FF: 2987 port paths compared, largest difference -0.00 ps at apb_pwdata[3] setup, output hold -0.00 to +0.00 ps, 2 path-delay paths not compared
    check-handoff: PASS

The new bad case ``tests/cases/handoff_late_hold.py`` puts ``ccb_SS.lib`` in place of ``ccb_SS_hold.lib``, and the check fails on it::

    SS: 2987 port paths compared, largest difference +27.64 ps at l2_in1_data[265] hold, output hold +13.31 to +27.64 ps, 2 path-delay paths not compared
    FAIL SS: hold of apb_pready (pclk) 233.4 ps through the Liberty, 216.2 ps flat
    check-handoff: FAIL (740)

The two earlier bad cases still fail it (``handoff_dropped_pin`` with 14 failures, ``handoff_slow_arc`` with its one setup arc at SS).

Run time
--------

Each session on one thread, two at a time, with its wall time and peak memory (``/usr/bin/time``):

======================================  ==========  =========
session                                 time (s)    peak (GB)
======================================  ==========  =========
placement estimate (openroad)           17          1.0
LEF and netlists (openroad)             8           0.5
setup model and port timing, SS         658         2.0
setup model and port timing, TT         718         2.0
setup model and port timing, FF         823         2.0
hold model, a corner                    140 to 212  2.0
``check-handoff`` (six tops)            14          0.1
======================================  ==========  =========

The hold model's session adds about 3 minutes a corner to ``make handoff``.

Not done
--------

The database is the clock tree with placement parasitics, not a routed and extracted layout, so the figures show the method and will move on the release run. ``make handoff``, ``make check-handoff`` and ``make check-handoff-bad`` did not run as whole targets, because this stage has no GDS and the mode SDCs need the flat-timing sessions, which did not run. The check and its three bad cases were run by their own commands. No top read the two models as its minimum and maximum library. The hold model's arcs keep the late arrival's slope over the load, so it is exact only at the block's own output load, which is the load the check uses.
