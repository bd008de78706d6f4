full-5: unit clock gates on ICGx4, through global routing
=========================================================

This run repeated full-4 from its synthesized netlist with one change. The twenty unit clock gates, which sit in one row at the clock root and each drive a whole unit's branch, were given the ``ICGx4_ASAP7_75t_L`` cell at the floorplan in place of the synthesized ``ICGx1_ASAP7_75t_R`` (``CCB_UNIT_GATE_CELL``, set on the command line for this run and in ``flow/ccb/config.mk`` since commit ccd6c93). It ran on 4 threads beside other runs.

Cause and fix
-------------

The gates' enables were the worst setup endpoints after every tree so far. A unit gate is clocked at the end of the trunk, while the flops that compute its enable sit at the leaves of gated branches that start behind it, so the weak ICGx1 (50 to 130 ps from clock to gated clock) widened that gap twice, once in its own delay and again in the delay the builder added on the ungated branch to balance it. The stronger gate is 0.162 um wider and changes nothing else.

Results
-------

=============================  ===================================  ==================================
figure                         full-4 (ICGx1 unit gates)            full-5 (ICGx4 unit gates)
=============================  ===================================  ==================================
floorplan rules                6 of 6                               6 of 6, placed utilization 57.7%
worst setup after the tree     -79.2 ps                             -25.4 ps (``u_request_path.u_gate_head`` enable, 2 endpoints)
worst hold after repair        -64.7 ps                             +5.6 ps
hold buffers                   1,844                                10,065
cells after the tree           144,405                              143,038
skew at SS and FF              151.9 and 165.8 ps                   161.1 and 124.2 ps
=============================  ===================================  ==================================

::

    final |  3 |   314 |  9 | 0 | 10 | +0.0% | -25.379 | -16936.9 | -47.0 | 2 | u_request_path.u_gate_head.u_icg/ENA
    final |  0 | 10065 |  0 | +2.9% | 5.145 | 0.000 | u_port_out0.skid_data[299]$_DFF_P_/D
    worst slack max -25.39
    worst slack min 5.57

Hold now meets at every endpoint, though not with the flow's 10 ps margin (RSZ-0064). The skew across flops and the PHY clock pin is still about twice the 80 ps target, since the builder balances the gated branches as coarsely as before.

Global route
------------

Global routing without incremental repair (``make grt``) took 23 minutes on 6 threads beside other runs. No layer overflows, at 35.5% usage and 2.04 m of wire (M2 47.8%, M3 42.9%, M4 50.8%), against 36.5% and 2.12 m for full-2's tree.

Not run: detailed routing and every sign-off check on this database.
