full-4: synthesis with the per-unit reset registers kept, through the clock tree
================================================================================

The flow of commit ff7a450 rebuilt ``ccb`` from the frozen RTL (commit 00cb651) through synthesis, placement and the clock tree, on 4 threads beside other runs, with ``SKIP_REPORT_METRICS=1``.

Cause and fix
-------------

The sign-off's RTL comparison of full-2 left 564 RTL registers and 519 netlist registers without a partner, and 34,684 of 36,818 registers' next states unproved. Tracing the unpaired registers showed one cause behind nearly all of them. Synthesis had merged the twelve per-unit reset registers of ``ccb.sv`` (``reset_atomic``, ``reset_bank[3:0]``, ``reset_front`` and the rest), which are equal by design, into the one flop ``reset_regs``. The eleven copies without a partner feed every unit's clock-gate enable and 2,676 synchronous resets, so the comparison could not settle the registers behind them. The output ``l2_in1_data[316]`` that differed is the register ``u_port_in1.main_data[316]``, which synthesis merged with bit 318 because both carry bit 0 of the opcode, so it follows from the same pairing and is not a difference of function.

The synthesis hook ``flow/ccb/canonicalize.tcl`` now marks each reset register ``keep`` and splits it into single bits before synthesis, and all 14 reset flops stay apart in the netlist. The comparison itself has not been rerun on this netlist.

Results
-------

==================================  ==============================  ==============================
figure                              full-2 (flow a681e4c)           full-4 (flow ff7a450)
==================================  ==============================  ==============================
cells after synthesis               119,552                         119,365
floorplan rules                     6 of 6                          6 of 6, placed utilization 57.7%
worst setup after the tree          -143.7 ps                       -79.2 ps (``u_port_out0.u_gate_main`` enable)
worst hold after repair             -75.9 ps                        -64.7 ps (scan input of ``u_core_regs``)
hold buffers                        17,773                          1,844
cells after the tree                145,014                         144,405
skew at SS and FF                   165.9 and 129.3 ps              151.9 and 165.8 ps
==================================  ==============================  ==============================

Setup and hold are at the slow and fast corners with placement parasitics, after the clock tree stage's repair. The skew is from ``make check-skew`` on the tree's database. With the reset registers apart, each unit's copy is placed near its gate, and the enables miss setup by half as much. Hold repair stopped on the scan links into ``u_core_regs``, which the builder clocks late on the ungated branch (RSZ-0064)::

    final |  7 |  731 |  99 | 0 | 31 | +0.0% | -79.180 | -16020.1 | -797.0 | 76 | u_port_out0.u_gate_main.u_icg/ENA
    final |  0 | 1844 |   0 | +3.1% | -64.687 | -6374.062 | u_core_regs.reg_addr[7]$_DFFE_PP_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Not run: global and detailed routing, and every sign-off check, on this database.
