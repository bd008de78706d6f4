Integration of ccb
==================

``ccb`` is one slice of the die-to-die L2 coherence bridge. It is delivered as a flat hard block in ASAP7 at 1.0 GHz, with its 24 SRAM macros and the die-to-die PHY (``d2d_phy``) inside it. Each die carries sixteen slices, one for each address-interleaved group of L2 slices, and the far die carries the same sixteen, built from the same views. The block's function, ports and registers are given in ``doc/spec.rst`` and ``doc/interface.rst``, and its floorplan in ``doc/floorplan.rst``.

The block is not signed off. Its RTL is frozen at commit cbc92cc, whose layout has not yet been through the ECO stage. The figures in this manual are named with their run: the outline is that of every run since full-5, the insertion delay and supply current come from run full-6 (RTL 00cb651, flow 4f714c9, a routed layout after one pass of the detailed router), and the views' margins come from the run given in their table.

Placement on the die
--------------------

The block is placed as drawn (R0), with its long edge on the south side and that edge on the die edge. The PHY abuts the die edge at the middle of that south edge, with its pins facing north into the block, so the block's south edge at the PHY is the PHY's own edge. The sixteen slices of a die therefore stand side by side along the die edges, with every PHY on a die edge.

================================  ==============================================  ==========
item                              value                                           run
================================  ==============================================  ==========
die (block outline)               330.912 x 208.440 um                            full-6
core                              328.752 x 205.200 um, at (1.080, 2.160)         full-6
PHY                               120 x 30 um, R0, centred on the south edge      full-6
die edge taken by sixteen slices  5,294.6 um, and the channels between them       full-6
================================  ==============================================  ==========

The west edge carries the clock, reset, APB and scan pins on M4, so the top must leave a routing channel on the west side of every slice. A slice placed with its west edge against the next slice's east edge leaves those pins without access. The east edge has no pins. The north edge carries the L2 pins, so the L2 crossbar sits north of the slices.

Pins
----

Every ``l2_`` input is registered at the pin, and every ``l2_`` output comes straight from a register. Port budgets count from the rising edge of their clock as it arrives at the block's registers, at the mean insertion delay of those registers (see Clocks), not from the edge at the clock pin. An input delay is the time that the top takes from that edge to the block's pin. An output delay is the time that the top takes from the block's pin to its capturing register, so the block has the rest of the period. Inputs are timed with a ``BUFx2_ASAP7_75t_R`` driving them and outputs with a 10 fF load.

Budgets and pins, from ``constraints/ccb.sdc`` and ``constraints/ccb_scan.sdc``, with pin counts of run full-6:

=================================================  =====  =======  ====  ==============  ==========================  ==========
group                                              edge   layers   pins  clock           input / output delay (ps)   hold (ps)
=================================================  =====  =======  ====  ==============  ==========================  ==========
``l2_out0``, ``l2_out1`` (valid, data in, ready)   north  M3, M5   644   ``clk``         500 / 500                   0
``l2_in0``, ``l2_in1`` (valid, data out, ready)    north  M3, M5   644   ``clk``         500 / 500                   0
``l2_wnotify``, ``l2_release``                     north  M3, M5   68    ``clk``         500 / 500                   0
``l2_inval``, ``l2_iack``                          north  M3, M5   68    ``clk``         500 / 500                   0
``apb_*`` (47 in, 34 out)                          west   M4       81    ``pclk``        4,000 / 4,000               0
``scan_en``                                        west   M4       1     ``clk``         4,000                       0
``scan_in_*``, ``scan_out_*`` (9 each)             west   M4       18    chain's clock   4,000 / 4,000 in ``shift``  0
``rst_n``, ``preset_n``                            west   M4       2     none            1,000 to the synchronizer   none
``clk``, ``pclk``                                  west   M4       2     (clocks)
=================================================  =====  =======  ====  ==============  ==========================  ==========

The hold column is the earliest change after the edge (``-min``), which the top must keep at or above 0 ps. ``rst_n`` and ``preset_n`` are asynchronous and bounded only by a 1 ns maximum delay from the pin to the first synchronizer stage. The scan inputs are timed for setup only in ``shift``, where both clocks run at 10 ns, and the scan outputs only in ``shift``. ``scan_en`` is held low in functional operation.

The north pins are ordered in bit strips that match the PHY's (``doc/floorplan.rst``), at a pitch of 0.229 um alternating between M5 and M3, with the write-notify and release ports at the west end and the invalidate and acknowledgment ports at the east end. The crossbar must connect each port group to the pins in that order. The PHY's views carry only its pins toward the block (flit, register port, clock and supply), so its lanes are not part of the block's views.

Clocks
------

========  ========  ============================  ==========================
clock     period    function                      uncertainty (setup / hold)
========  ========  ============================  ==========================
``clk``   1.0 ns    core, L2 ports and PHY        30 ps / 10 ps
``pclk``  10 ns     APB registers                 30 ps / 10 ps
========  ========  ============================  ==========================

``pclk`` is asynchronous to ``clk``, and every crossing inside the block is synchronized. Both clocks run at 10 ns in ``shift``. Timing takes 5% on-chip variation on cells and wires, and 10% on the SRAMs and the PHY, whose views are the same at every corner.

``clk`` enters on the west edge and reaches its unit clock gates in one row at the centre of the core. The PHY clock pin hangs on an ungated branch, and the SRAM clock pins on the gated branches of their units. The insertion delay from each clock pin in run full-6 follows. It is the latest rising arrival, with the routed layout's extracted parasitics (``6_final.spef``), the ``func`` constraints (a ``BUFx2_ASAP7_75t_R`` driving the clock pin) and no on-chip variation, measured in one timer session per corner on the routed database.

Insertion delay in ps, run full-6 (to be replaced by the release run's):

======  =====================  ===============  =====================  =====================
corner  ``clk`` flops          PHY ``clk`` pin  SRAM clock pins        ``pclk`` flops
======  =====================  ===============  =====================  =====================
SS      464.3 / 522.5 / 590.3  581.0            528.6 / 561.9 / 591.0  96.8 / 99.4 / 101.5
TT      345.3 / 388.3 / 447.9  437.4            394.2 / 419.6 / 441.2  68.6 / 71.0 / 73.0
FF      278.8 / 312.8 / 367.4  356.1            318.2 / 339.5 / 358.1  53.1 / 55.6 / 57.6
======  =====================  ===============  =====================  =====================

Each group gives its earliest, mean and latest pin. There are 37,038 ``clk`` flops, 24 SRAM clock pins and 119 ``pclk`` flops.

With the constraints' 5% late derate the flops reach 487.6 to 619.9 ps at SS and the PHY pin 610.0 ps, the figures of ``make check-skew`` (132.3 ps of skew at SS against the 80 ps limit, an open item). The flow of commit ac7d923 trims the tree to one window of arrival, and no run has measured its insertion delay yet.

The top must balance two things. First, the sixteen ``clk`` pins of a die are sinks of equal insertion delay, since every slice is the same layout. Second, because the port budgets count from the mean arrival at the block's registers, the top's registers that talk to a slice's north pins must be clocked at the slice's ``clk`` pin arrival plus that mean (388.3 ps at TT, 312.8 ps at FF, 522.5 ps at SS). The same holds for the APB fabric against ``pclk`` (71.0 ps at TT). Any difference between the two, at any corner, comes out of the 500 ps (``l2_``) or 4,000 ps (``apb_``) that the top has. The PHY clock pin and the SRAM pins are balanced inside the block and need nothing from the top.

Resets and start-up
-------------------

=============  ======================================  =====================================================
reset          minimum width                           scope
=============  ======================================  =====================================================
``rst_n``      8 ``pclk`` cycles (80 ``clk`` cycles)   link reset of the ``clk`` domain, with its L2 slices
``preset_n``   2 ``pclk`` cycles                       ``pclk`` registers only
=============  ======================================  =====================================================

Both resets are active low and asynchronous at the pin, and each is synchronized inside the block by two flops of its own clock, so a port sees the reset take effect up to 4 cycles of its clock after the pin falls and leave effect up to 4 cycles after it rises. ``rst_n`` must be asserted together with the L2 slices that the slice serves, on both dies. Each die may release it at any time and in any order. Resetting a slice without its L2 slices is not allowed, because a response or acknowledgment issued before the reset would complete a new transaction after it. ``preset_n`` alone does not touch the core.

After ``rst_n`` the slice clears its directory (256 cycles), with every ``l2_`` ready and valid low and idle flits on the link. Once the directory is clear, the write-notify and invalidation acknowledgment ports are ready, and the slice sends its initial credits (25 per class) to the far slice in every flit until the far slice confirms them. Requests are accepted from the first cycle in which the far slice's initial credits have arrived and the directory is clear, and nothing is sent on the link before the far slice has confirmed this slice's credits. A slice whose far die is still in reset therefore waits with its request port not ready, and the slice that leaves reset first repeats its credits until the other answers. ``STATUS`` bit 0 reports the directory clear and bit 1 the link up (``doc/interface.rst``).

The protocol holds only if the L2 slices keep the interface rules of ``doc/interface.rst``. In short:

======  ============================================================================================
rule    the L2 slices
======  ============================================================================================
1       hand over a write-notify for a line no earlier than the cycle in which the last beat of every read response for that line hands over on ``l2_out1``
2       present no read response for a written line between the write-notify and the release of its tag
3       apply an invalidation after every response accepted on ``l2_in1`` before it
4       accept ``l2_in1``, ``l2_inval`` and ``l2_release`` without waiting for any other port of the slice
5       acknowledge an invalidation of a sector they no longer hold, or are reading again, with no change
6       keep tags in flight unique per port, except for reductions
======  ============================================================================================

The home L2 must also return the link id of a far request unchanged in its response on ``l2_out1``.

Supply
------

The block's supply pins are on M9, fifteen VDD and fifteen VSS straps 1.6 um wide, running the height of the core (2.151 to 207.369 um) at a pitch of 21.6 um. The first VSS strap is centred at x = 6.48 um and the first VDD strap at 9.68 um, so the straps of each pair are 1.6 um apart, edge to edge. The top connects its grid to all thirty straps.

Supply current per rail at TT (0.7 V), from the sign-off's power of 192.0 mW on the bench's workload run (run full-6, an estimate, to be replaced by the release run's):

=============================================  ======  ======
part                                           mW      mA
=============================================  ======  ======
standard cells                                 44.0    63
SRAM and PHY, from their Liberty views         22.0    31
SRAM and PHY, ``power.macro_mw``               126.0   180
slice                                          192.0   274
sixteen slices of a die                        3,073   4,389
=============================================  ======  ======

The macro figures are estimates. The SRAM views are typical-only, and the PHY's 28 mW (40 mA at 0.7 V) and the SRAMs' 98 mW are the specification's figures for the drop analysis (``signoff/ccb.limits.toml``), added in full to what the views give. The sign-off counts both, so the 192 mW is the figure for the top's grid and needs no macro power added to it.

The specification allows the block a static drop of 3% per rail (21 mV at 0.7 V), measured with ideal supplies at the M9 pins. The top must therefore keep its own drop, from the chip's supply to the block's M9 pins, within the chip's budget less that 3%. With the grid of commit ac7d923 (M7 straps at 5.4 um, SRAM M5 straps at 1.08 um) the sign-off's ``ir`` check reads 1.50% on VDD and 1.38% on VSS on run full-10's clean route (RTL 00cb651, ``runs/full-10.rst``), estimates since the macros' power is the specification's figure. Run full-6, with the earlier grid, read 7.53% and 7.36%. The M8 and M9 straps and the M9 pins are the same in both grids.

Inside the block, signals are routed on M2 to M7 (M1 to M7 allowed), and M8 and M9 carry only the block's grid (M8 straps at 12.0 um and M9 straps at 21.6 um). The abstract is written with every layer that the block uses (M1 to M9) blocked over the whole outline, apart from the pins. The top therefore routes no signal over the block on any metal layer, and over it places only its own supply connection to the M9 pins, from M9 or from the pad layer above.

Views
-----

``make handoff`` (``mk/handoff.mk``) writes the views from the routed database into ``build/handoff/``, and ``make check-handoff`` reads them back and compares each port's timing through the Liberty views with the flat layout. No views have been built yet from a signed-off layout of the frozen RTL. The latest were built from run full-18's global-route database (RTL cbc92cc, flow 76664f0, ``5_1_grt.odb``) with the global route's estimate as their SPEF, without the GDS and the mode SDCs, and pass the check (``runs/handoff-2.rst``).

===================================================  ==================================================================================================================
view                                                 contents
===================================================  ==================================================================================================================
``ccb.gds``                                          layout of the block, with the SRAMs and the PHY as empty cells that the top merges in
``ccb.lef``                                          abstract, with the signal pins on M3, M4 and M5 and the supply pins on M9
``lib/ccb_SS.lib``, ``_TT``, ``_FF``                 timing model at each corner for setup, with the clock tree's delay inside its arcs and no on-chip variation
``lib/ccb_SS_hold.lib``, ``_TT_hold``, ``_FF_hold``  timing model at each corner for hold, the same but with each output's clock-to-output from the early clock arrival
``ccb.v``                                            netlist of the block without taps, fill and decap cells
``ccb_lvs.v``                                        netlist with every cell, for LVS of the top
``spef/ccb_SS.spef``, ``_TT``, ``_FF``               extracted parasitics of the routed block
``sdc/ccb_func.sdc``, ``ccb_shift.sdc``              constraints of each mode as the timer reads them, with the reference registers of the port budgets named
===================================================  ==================================================================================================================

The top times setup at each corner through ``ccb_SS.lib``, ``ccb_TT.lib`` or ``ccb_FF.lib`` and hold through the ``_hold`` model of the same corner, for example with the first read as the corner's maximum library and the second as its minimum library (``read_liberty -max`` and ``-min`` in OpenSTA). The two models of a corner differ only in the outputs' clock-to-output arcs. OpenSTA's ``write_timing_model`` writes those from the late arrival alone, and the hold model moves each output's arcs by that output's early less late arrival in the flat timing without derates. The two arrivals differ even without derates, because the kit's pin capacitances are ranges whose low end is taken for the early arrival. The move is exact at the block's own output load and keeps the late arrival's slope over any load that the top adds.

``make check-handoff`` holds every port's setup through the setup model and every port's hold through the hold model to the flat timing within 1 ps at each corner, both without derates. A top that times hold through the hold models therefore keeps no margin of its own at the block's ports beyond that 1 ps. A top that times hold through the setup models reads the hold of every path from the block's outputs optimistic, and must keep the following margin on those paths. The figures come from the views of run full-18's global-route database of the frozen RTL (cbc92cc), with the global route's estimate in place of an extraction (``runs/handoff-2.rst``). They are not of a routed or signed-off layout.

======  ==============================================
corner  output hold read optimistic by the setup model
======  ==============================================
SS      14.0 to 30.6 ps
TT      8.6 to 21.3 ps
FF      5.7 to 16.4 ps
======  ==============================================

The corners are those of the ASAP7 libraries: SS at 0.63 V, TT at 0.70 V and FF at 0.77 V. ASAP7's extraction rules have one corner, so the three SPEF files hold the same extraction. The SRAM views are typical-only and are used at every corner with a 10% derate, so every Liberty arc and every power figure that passes through an SRAM is an estimate. The PHY's views carry the same figures at every corner.

Open items
----------

The following stand open in ``signoff/pending`` and can change what the top sees. The figures are of run full-16's clean route of the frozen RTL before its ECO stage, and of run full-11 (RTL 00cb651, flow ebfd7e8), the last layout through its ECO stage.

==========  =================================================================  ==================================================  ===================================
item        full-16, clean route before the ECO stage                          full-11, after its ECO stage                        effect on the top
==========  =================================================================  ==================================================  ===================================
slack       setup -109.9 ps at 373 endpoints in ``func`` at SS, hold -12.7 ps  setup -10.2 ps and hold -6.1 ps at SS, all on       Liberty arcs and port timing change
            at 24 PHY inputs at FF                                             input ports of ``u_port_out1``
clocks      clock slew over 60 ps at TT at 141 pins                            not read                                            insertion delay changes
skew        100.0 ps at SS and 83.2 ps at FF against 80 ps                     144.0 ps at SS and 109.9 ps at FF                   insertion delay changes
routing     none of the router's violations, not judged by the sign-off        one M3 corner-spacing marker                        GDS not final
==========  =================================================================  ==================================================  ===================================
