stub-1: first placement of the stand-in
=======================================

The stand-in top (the ports of ``rtl/ccb.sv``, the PHY black box, the 24 macros behind the project's wrappers, port registers, two 12-entry class buffers and a small APB block) was taken through synthesis, the floorplan and ORFS's place stage, to develop the floorplan, pin, grid, scan and placement scripts before the RTL landed. It synthesized to 66,659 cells and 13,239 flops.

Global placement took 20 min 43 s, most of it in 19 routability rounds that never reached the placer's congestion target::

    [INFO GPL-0042] Number of overflowed tiles: 10661 (7.21%)
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Timing after placement read -3,331 ps, on paths that the constraints had made impossible::

    Endpoint: scan_out_clk3 (output port clocked by clk)
      -4000.0 -3030.0   output external delay
      -3331.1   slack (VIOLATED)

A scan output follows the last flop of its chain, so at 1 GHz it can never meet a 4 ns output budget, and a ``clk`` register read onto ``apb_prdata`` ran into the 1 ns crossing bound less the 4 ns output delay. The fixes: the scan outputs are false paths outside ``shift`` (and the scan inputs in the flow's own reading, where scan enable is free), ``ccb_func.sdc`` and ``ccb_shift.sdc`` read the scan port file themselves, and the stand-in registered its APB read data in the ``pclk`` domain, as the real RTL must. The placer's congestion target was raised to 1.25 (``GLOBAL_PLACEMENT_ARGS``), which left 7 rounds. Stitching took 258 s because every flop traced its own clock net; tracing each clock net once took it to 6 s.

==========================  ==============  ==============
figure                      stub-1          stub-2
==========================  ==============  ==============
worst setup slack (ideal)   -3,331 ps       +42.5 ps
setup TNS                   -151,595 ps     0
global placement            20 min 43 s     12 min 15 s
routability rounds          19              7
==========================  ==============  ==============
