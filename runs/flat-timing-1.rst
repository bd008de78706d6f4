flat-timing-1: flat timing and hand-off views of run full-6
===========================================================

The routed database of run full-6 (RTL commit 00cb651, flow commit 4f714c9) was timed flat in both modes at SS, TT and FF with ``make flat-timing``, and the views for the chip's top were built from it with ``make handoff`` and read back with ``make check-handoff``. The database, GDS and netlist came from the saved run through ``HANDOFF_ODB``. The constraints are those of commit 3d26e20, so func no longer times the scan inputs' setup, which run full-6's own sign-off still did (-3.2 ns). Every session ran on 4 threads, one at a time.

Method
------

Parasitics are extracted once, by ``extract_parasitics`` with the kit's ``rcx_patterns.rules`` and the platform's cut resistances, which are the sign-off's rules and figures. ASAP7's rules have a single corner, so the SPEF of SS, TT and FF is one file. It matches the sign-off's SPEF of run full-6 byte for byte apart from its date line.

Each mode and corner is timed in a session of its own in ``sta``, on the netlist written from the database (``ccb.v``) with the SPEF read before and again after the mode's SDC (``constraints/ccb_func.sdc``, ``ccb_shift.sdc``). The SDC sets the 5% early and late derates on cells and nets, 10% on the macros, and 30 ps setup and 10 ps hold uncertainty. Clocks are propagated, the analysis is on-chip variation, and recovery, removal and clock-gating checks are on. The cell views are the corner's LVT, RVT and SLVT libraries, the SRAMs have their typical view only, and the PHY has its corner's view. The SEQ views are run-time copies without the ``when`` on the clock gates' arcs, which otherwise leave the registers behind a gate with SE held at 1 untimed.

The port budgets count from the mean clock arrival (``at_mean_arrival``). The sign-off's SDC procedure (``at_mean_arrival``) leaves the macros' clock pins out of that mean, and it finds the macros in the database, which ``sta`` does not have. The session gives it the four macro names instead. Without them, TT read 1.7 ps of setup and 1.8 ps of hold away from the sign-off. With them, the reference registers are the sign-off's at every corner (at TT ``u_req_tracker.free_map[26]`` for clk and ``u_apb.apb_prdata[10]`` for pclk).

Results
-------

Figures are in ps. Failing endpoints count each endpoint once.

=====  ======  ============  ==========  =============  ===========  =========  ============
mode   corner  worst setup   setup TNS   setup failing  worst hold   hold TNS   hold failing
=====  ======  ============  ==========  =============  ===========  =========  ============
func   SS      -103.9        -9,692.7    396            -83.2        -549.2     27
func   TT      121.9         0           0              -68.5        -726.9     51
func   FF      201.7         0           0              -66.2        -1,903.4   277
shift  SS      297.7         0           0              -83.2        -549.2     27
shift  TT      503.7         0           0              -68.5        -726.9     51
shift  FF      617.2         0           0              -66.2        -1,903.4   277
=====  ======  ============  ==========  =============  ===========  =========  ============

The worst setup path in func at SS runs from the request buffer's head select through a chain of seven placement buffers to the ingress port's data register. Its launch clock arrives 100 ps after the capture clock, and the buffers carry slews up to 198 ps::

    Startpoint: u_ingress.u_request_buffer.head_select[18]$_SDFFE_PP0P_
    Endpoint: u_port_in0.skid_data[83]$_DFF_P_
                  554.9  554.9   clock network delay (propagated)
      32.6  142.4   95.3 1036.1 ^ place19522/Y (BUFx3_ASAP7_75t_L)
                         1530.3   data arrival time
                   455.0 1455.0   clock network delay (propagated)
                         1426.3   data required time
                         -103.9   slack (VIOLATED)

The next ones end at ``u_port_in0.pin_data[83]``, ``[18]``, ``[77]`` and ``[193]`` from the same register, at -100.3 to -93.5 ps. The worst hold paths in both modes start at the scan inputs, whose input buffer feeds a scan flop's SI clocked about 100 ps after the reference register::

    Startpoint: scan_in_clk6 (input port clocked by clk)
    Endpoint: u_ingress.u_request_buffer.g_entry[13].entry[198]$_DFF_P_
                  477.5  477.5   clock network delay (propagated)
                         519.2   data arrival time
                   583.6  583.6   clock network delay (propagated)
                         602.4   data required time
                          -83.2   slack (VIOLATED)

``scan_in_clk4`` (-77.2 ps), ``scan_in_clk3`` (-59.0), ``scan_in_clk7`` (-51.9), ``scan_in_clk5`` (-50.3) and ``scan_in_pclk0`` (-12.2) follow at SS. Of the 27 endpoints that miss hold at SS, 9 are reached from the scan inputs and 18 by other paths, and at FF 268 of the 277 lie on other paths (scan links, macro inputs and D pins, as in run full-6).

In shift the tightest setup check is the 1 ns bound on the crossings (``set_max_delay``), 297.7 ps at SS from ``u_apb.core_addr[4]`` to ``u_core_regs.core_rdata[14]``, the same path as in func. The clocks' own paths have over 5.7 ns to spare at 10 ns, the least into ``scan_out_clk4``. Hold in shift reads the same as in func at every corner.

Comparison with the sign-off
----------------------------

The sign-off's figures are those of run full-6 (``signoff/ccb/timing/MODE/CORNER/sta.tsv``), with the scan inputs' setup endpoints left out of func.

=====  ======  ===========  ===========  ==========  ==========  ============  ============
mode   corner  setup here   sign-off     hold here   sign-off    hold failing  sign-off    
=====  ======  ===========  ===========  ==========  ==========  ============  ============
func   SS      -103.9       -103.9       -83.2       -83.2       27            27
func   TT      121.9        121.9        -68.5       -68.5       51            51
func   FF      201.7        201.7        -66.2       -66.2       277           277
shift  SS      297.7        297.7        -83.2       -83.2       27            27
shift  TT      503.7        503.7        -68.5       -68.5       51            51
shift  FF      617.2        617.2        -66.2       -66.2       277           277
=====  ======  ===========  ===========  ==========  ==========  ============  ============

The figures agree to the tenth of a ps in every mode and corner, and so do the 396 failing setup endpoints of func at SS and their TNS. Only the scan inputs differ, and by the constraints alone. Run full-6's func still timed their setup against the 4 ns budget on the 1 ns clock (-3,202.3 ps at 8 endpoints at SS), which commit 3d26e20 removed. Their hold is timed in both, and is the worst hold in both.

Views
-----

``make handoff`` wrote the GDS (a copy of the flow's), the abstract LEF, the Liberty model at SS, TT and FF, the logical netlist and one with physical cells and supplies for LVS, the SPEF of each corner and the constraints of each mode as read at TT. The LEF has the outline of 330.912 by 208.44 um, 1,528 signal pins, obstructions on M1 to M7 and the VDD and VSS straps on M9 as pins. The Liberty and the SDCs are in ps and fF.

=====  =====  ====
edge   layer  pins
=====  =====  ====
north  M3     751
north  M5     673
west   M4     104
=====  =====  ====

``make check-handoff`` compares the pin lists of the LEF, each Liberty and both netlists, and times every port through the Liberty in a one-instance top in ``sta`` against flat timing of the same port without derates. It passed at every corner. Inputs and the outputs' setup matched within 0.01 ps on 2,987 port paths a corner. The outputs' hold did not, because the model has one clock-to-output table per output, from the late clock arrival:

======  =======================================
corner  output hold read optimistic by the top
======  =======================================
SS      14.0 to 25.0 ps
TT      8.8 to 18.5 ps
FF      6.1 to 14.5 ps
======  =======================================

The top must keep that margin on paths from the block's outputs. The check allows up to 30 ps there, in the optimistic direction only. Its two bad cases (``tests/cases/handoff_dropped_pin.py``, a LEF without ``l2_out0_valid``, and ``handoff_slow_arc.py``, the SS model with that pin's setup 20 ps longer) both fail it.

Run time
--------

Each session's wall time and peak memory (``/usr/bin/time``), on 4 threads:

======================================  ==========  =========
session                                 time (s)    peak (GB)
======================================  ==========  =========
extraction (openroad)                   209         1.0
LEF and netlists (openroad)             44          1.3
Liberty and port timing, SS             538         2.6
Liberty and port timing, TT             556         2.6
Liberty and port timing, FF             528         2.6
flat timing, a mode and corner          297 to 345  2.7
``check-handoff`` (three tops)          14          0.1
``check-handoff-bad`` (two cases)       31          0.1
======================================  ==========  =========

``make handoff`` thus takes about 41 minutes from the routed database, including the two TT sessions of the flat timing whose constraints it keeps, and ``make flat-timing`` about 32 minutes, one session at a time. A first try read the SPEF in openroad onto the database, which took over five minutes a read, so timing moved to ``sta`` on the written netlist.

Not done
--------

The views were not read by a router or at a top, and no LVS ran on the LVS netlist. The mode SDCs name the reference registers that TT chose, and the top's clock tree must allow for the latency in the Liberty's clock pin. M8's grid straps are not in the LEF, whose obstructions stop at M7, so the top must not route M8 across the block. Run full-6 has 4,664 shorts after its one routing pass, so its timing stands only until the routing is cleaned. Paths through the SRAMs rest on their typical views with the 10% derate, so their figures at SS and FF are estimates.
