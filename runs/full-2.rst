full-2: the current RTL through the clock tree and global route, with the sign-off logic checks
===============================================================================================

The flow of commit a681e4c took run real-6's placed database (RTL 00cb651) through the clock tree and global route on 6 threads, with ``SKIP_REPORT_METRICS=1``. Global routing ran its incremental repair this time. The sign-off command then judged the clock tree's database with ``signoff run signoff/ccb.toml -D stage=4_cts --only gatesim,equiv,rtl,structure,crossings,placement,macros``. Timing figures are at the slow corner with placement parasitics and the clock wires on M5.

Clock tree
----------

Moving the input port registers off the root gate (commit 301f4b7) took the worst setup after the tree from -553.3 ps to -143.7 ps, and the failing endpoints from 254 to 116. The worst are still the enables of clock gates that the tree clocks early, now the L2 notify port's data gate::

    final |  21 | 1057 | 73 | 3 | 20 | +0.0% | -143.392 | -20211.8 | -1570.0 | 116 | u_port_wnotify.u_gate_main.u_icg/ENA
    [INFO RSZ-0032] Inserted 17773 hold buffers.
    worst slack max -143.70
    worst slack min -75.93

The second stitch of the scan chains and the macro clock hookup behaved as in full-1. Hold repair inserted 17,773 buffers, and the worst hold left is a scan link from a flop of the atomic unit's tree into ``u_core_regs``, whose ungated branch the builder delays by a chain of 22 buffers and which arrives about 140 ps later at the fast corner.

``make check-skew`` on the tree's database, with placement parasitics::

    slow: clk, 37,028 pins, skew 165.9 ps, earliest 644.3 ps at u_port_out0.out_data[265]$_DFF_P_/CLK, latest 810.2 ps at u_phy/clk
    fast: clk, 37,028 pins, skew 129.3 ps, earliest 385.1 ps at u_atomic.g_key[5].line[6]$_DFF_P_/CLK, latest 514.4 ps at u_phy/clk
    FAIL clock_skew: clk skew 165.9 ps at slow and 129.3 ps at fast

``make check-slvt`` gives 8.9% SLVT of 145,014 standard cells, and ``make check-utilization`` 61.3% of the core against the 65% limit.

Global route
------------

No overflow on any layer, at 36.5% usage and 2.12 m of wire, with M2 at 50.6% and M4 at 51.6%.

Sign-off logic checks on the tree's database
--------------------------------------------

=============  ==========  =========================================================================
check          result      finding
=============  ==========  =========================================================================
equiv          6 of 6      the netlist after scan, the tree, the second stitch and repair is proved equal to the synthesized one
placement      4 of 4
macros         19 of 19
crossings      8 of 8
structure      4 of 6      release data 15:10 constant, APB address 1:0 and acknowledgment data 15:8 unread, as the interface specifies; listed under ``[[allow]]`` since (commit 8fc7983)
gatesim        2 of 24     11 of the 12 bench runs fail on the synthesized netlist and on the tree's netlist, from every start
rtl            3 of 6      one output (``l2_in1_data[316]``) and most registers differ from the RTL; 564 RTL registers have no partner in the netlist (69 minutes)
=============  ==========  =========================================================================

The rtl check compares the netlist with the RTL by proof and then over random cycles. With 564 RTL registers left without a partner, most registers downstream of them cannot be matched, so its register count says little. The one output that differs may come from the same dependence on initial state as the bench failures below, which was not checked.

The gate-level failures are the same on both netlists, and the two are proved equal, so they arise between the RTL and the synthesized netlist, or in the gate-level simulation itself, not in the flow's later steps. Only the workload run passes. The others fail on coherence checks of the directory's presence state::

    ERROR cycle 1110: far die holds line 00000a0440 sector 1 with another value than its home
    ERROR cycle 1917: release of tag 13 (line 00009b0670) before the far die acknowledged the invalidation

The RTL fails in the same way. The bench built on the RTL, as CI builds it, passes every run from zeros, but when Verilator starts every variable random (``+verilator+rand+reset+2``, as the gate-level check does) or at ones (``+verilator+rand+reset+1``), ten of the eleven tests fail, with the same first error in ``latency``. The gate-level failures therefore come from a dependence on initial state, in the design or in the bench's own variables, and not from synthesis. Which register or variable it is was not found in this run::

    workload zero-init pass=1 random-init pass=1
    latency zero-init pass=1 random-init pass=0
    collide zero-init pass=1 random-init pass=0

An earlier run of the same checks on full-1's globally routed database found 34,138 supply pins of repair buffers on no net, which the clock tree stage now connects (commit 8fc7983).

Not judged here: detailed routing, which does not fit the machine's memory (run full-1), and everything after it.
