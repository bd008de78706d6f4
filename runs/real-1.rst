real-1: first floorplan of the RTL, stopped in global placement
===============================================================

The RTL of commit c15cca8 synthesized to 125,812 cells, 38,050 of them flops, and 20,554 um2 of standard cells, against the 50,000 cells and 12,500 um2 that the plan budgets. SLVT was 15.7% of the cells. The outline came out at 332.208 x 207.360 um (53.1%), against the plan's 295 x 185 um. The floorplan, macros, pins and grid were built without error, and the grid check passed::

    outline: cells 20554 um2, macros 16010 um2, core 332.208 x 207.360 um at 53.1%
    scan: 38043 flops swapped, 7 synchronizer stages kept
    [INFO PSM-0040] All shapes on net VDD are connected.

Global placement then stopped making progress. Its first timing-driven round hands the design to the resizer, which sat for 15 minutes at its first line without repairing a net::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |    118963

The run was stopped after 18 minutes in that step. The floorplan's fanout list shows the cause, the scan enable net, with 38,187 loads against 2,141 on the largest gated clock::

    scan_en 38187
    clk_atomic 2141
    clk_ingress 1088

The swap now feeds scan enable through one buffer for every 64 flops of a clock net (639 buffers), kept from the placer's buffer removal, so the net from the port has 639 loads. The run also showed that only 7 synchronizer stages were kept: synthesis names the second stage of a ``ccb_sync`` after its ``sync_out``, so two of them had been swapped and would have been stitched. Second stages are now found by that name too, and by wiring, as the flops that a named stage feeds (11 kept).

The cell count is for the RTL's owners. At this size a timing-driven place stage takes most of an hour on 8 threads, so CI places without timing or congestion driving (``FLOW_CI_PLACE_ARGS`` in ``mk/flow.mk``).
