idle-power-1: standard-cell power with the link idle, on the netlist of run full-6
==================================================================================

``make check-idle-power`` measured the routed netlist of run full-6 (RTL 00cb651, flow 4f714c9) with the check of commit f9135d2 (``checks/target/idle_power.py`` and ``idle_power.tcl``). The check builds the testbench around the netlist in Verilator, with the cells' functions from the kit's Liberty, the project's SRAM models and one latch model for every clock-gate drive, and runs the bench's ``workload`` test with a VCD of the DUT. It cuts two windows from that VCD:

=========  ==================  ===================================================================================
window     time (ns)           traffic
=========  ==================  ===================================================================================
full load  3,578 to 7,578      4,000 cycles of the throughput workload, both L2 channels busy on both dies
idle       7,937 to 8,937      1,000 cycles from 20 cycles after the workload has drained, clock running, idle flits
=========  ==================  ===================================================================================

OpenSTA then reads the TT Liberty of the standard cells, the SRAMs' typical views and the PHY's typical view, the ``func`` constraints, the parasitics extracted by the flow's final report (``6_final.spef``) and each window's VCD, with the clocks propagated, and reports power by group. The check compares the standard-cell power (sequential, combinational and clock) of the two windows against the specification's 15%.

The first measurement on run full-6 is recorded in ``runs/full-6.rst``. A repeat from a fresh check folder, with the bench rebuilt, was started on 2 threads::

    make check-idle-power CHECK_VARS=build/snapbuild/flow-ccb/objects/asap7/ccb/base/vars.sh \
      CHECK_POWER_NETLIST=build/snapbuild/flow-ccb/results/asap7/ccb/base/6_final.v \
      CHECK_POWER_SPEF=build/snapbuild/flow-ccb/results/asap7/ccb/base/6_final.spef \
      CHECK_BUILD=build/integ/checks CHECK_THREADS=2

The repeat was stopped unfinished. On the busy machine Verilator took 15 minutes, and the model's compile had built 52 of its 346 files after about 10 minutes on 2 threads. Every figure below is therefore from the first measurement.

Results
-------

Power in mW at TT, run full-6:

=========  ==========  =============  ======  ==============  ======
window     sequential  combinational  clock   standard cells  macros
=========  ==========  =============  ======  ==============  ======
full load  19.12       22.39          12.63   54.14           21.16
idle       0.3995      0.222          0.7472  1.369           3.094
=========  ==========  =============  ======  ==============  ======

::

    parasitics: 0 loaded drivers unannotated or partly annotated, of 143083 cells; 1828 drivers with no load and no wire
    full: 553924 of 558584 pins annotated from the VCD
    idle: 553924 of 558584 pins annotated from the VCD
    PASS idle_power: idle 1.369 mW is 2.5% of full load 54.14 mW, standard cells at TT

The idle standard-cell power is 2.5% of the full load's, well inside the 15% limit.

What stays clocked
------------------

Every unit clock gate closes with the link idle, and the RX flit register is not clocked by idle flits. What still runs is the clock tree up to the unit gates, and the flops that the specification leaves on the ungated branch. The idle power was split by part in a separate OpenSTA session with the same views and parasitics and the first measurement's window VCDs, summing each instance's power (flops by the unit in their names, clock buffers by the tree builder's names):

==========================================  =======  =========  =========  =============
part                                        cells    full (mW)  idle (mW)  share of idle
==========================================  =======  =========  =========  =============
clock tree buffers                          8,015    11.88      0.459      33.5%
clock gates                                 196      0.137      0.008      0.6%
core registers (``u_core_regs``)            156      0.196      0.196      14.3%
other flops                                 37,001   18.92      0.204      14.9%
other cells                                 97,690   23.00      0.503      36.7%
all standard cells                                   54.14      1.369      100%
==========================================  =======  =========  =========  =============

By the timer's own groups, the clock network takes 0.747 mW of the idle 1.369 mW (55%), the internal power of flops that are still clocked 0.290 mW (21%), and leakage the remaining 0.332 mW (24%). About three quarters of the idle power is therefore the running clock. Of the flops, the 156 of ``u_core_regs``, the core registers behind the APB window, take the same 0.196 mW in both windows, about 1.25 uW each, because they sit on the ungated branch and are not in the specification's list of gated units. The other clocked flops (reset synchronizers, the order queue, the input ports' control flops, the ingress parser state and credit counters, and the APB registers on ``pclk``) take about 0.09 mW together, and the rest of the 37,001 flops show only their leakage. A clock gate on the core registers, opened by the APB handshake, would take the idle figure to about 1.2 mW, or 2.2% of full load. The limit does not need it.

Estimates and what was not measured
-----------------------------------

The SRAM views are typical-only, so the macro column, and the part of the standard-cell power that the SRAM pins load, are estimates. The macro column holds only what those views and the PHY's view give (internal power and leakage), not the 126 mW of ``power.macro_mw`` that the drop analysis adds, and it is left out of the ratio. The activity comes from a simulation without cell delays, so glitch power is not counted. Only TT was measured, and the parasitics are those of the one-pass route of run full-6, with its shorts and detours.
