# Runs of the ccb flow

Each row is one run that decided something; its record is the `.rst` of the same name. Timing is at the slow corner with placement parasitics. Up to placement the clocks are ideal and hold is the count of endpoints that miss before the tree; a row that reached the clock tree says so in its cells. Overflow is the placer's congestion estimate (tiles over capacity) up to placement, and global routing's once a run reaches it. Runs full-1, full-3 and full-6 reached detailed routing, where the DRC column gives the router's own violation count after its first pass. Run full-6 is the first with a routed database and GDS, and its timing is the sign-off's, with extracted parasitics. `runs/signoff.csv` holds that run's main figures, as `signoff run --record` wrote them; the sign-off's `record` check holds later whole runs to it. Area is the standard-cell and macro area, utilization is of the core.

| run | design | stage reached | WNS (ps) | TNS (ps) | hold misses | overflow | DRC | area (um2) | utilization | cells |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| [stub-1](stub-1.rst) | stand-in | detailed placement | -3,331 | -151,595 | not kept | 7.21% | n/a | not kept | not kept | 66,659 at synthesis |
| [stub-2](stub-2.rst) | stand-in | detailed placement, check failed | +42.5 | 0 | 488 | 7.20% | n/a | 26,192 | 56% | 74,406 |
| [real-1](real-1.rst) | RTL c15cca8 | stopped in global placement | n/a | n/a | n/a | n/a | n/a | 36,564 at synthesis | 53.1% at synthesis | 125,812 at synthesis |
| [real-2](real-2.rst) | RTL c15cca8 | failed in global placement | n/a | n/a | n/a | n/a | n/a | 39,424 at the floorplan | 57% at the floorplan | 126,796 at global placement |
| [real-3](real-3.rst) | RTL c15cca8 | detailed placement, scan rule failed | -144.6 | -26,610 | 437 | 4.33% | n/a | 39,992 | 58% | 137,324 |
| [real-4](real-4.rst) | RTL c15cca8 | detailed placement, all floorplan rules met | -96.4 | -18,107 | 438 | 4.39% | n/a | 39,937 | 58% | 136,849 |
| [exp-1](exp-1.rst) | RTL c15cca8 | global placement, stopped | -1,448 after global placement | -704,819 after global placement | n/a | 8.36% | n/a | n/a | n/a | n/a |
| [real-5](real-5.rst) | RTL 66baf6f | detailed placement, all floorplan rules met, early sign-off PARTIAL | -154.4 | -226,074 | 279 | 4.91% | n/a | 38,947 | 58% | 129,205 |
| [full-1](full-1.rst) | RTL 66baf6f (real-5's placement), flow 8f8bdd0 | clock tree and global route; detailed routing stopped at 30% of its first pass for memory | -553.3 after the tree (propagated clocks, placement parasitics) | -5,268 at endpoints after repair | worst -85.6 ps after 16,985 hold buffers | 0 at global route | not routed | 41,247 | 61.2% | 144,282 |
| [real-6](real-6.rst) | RTL 00cb651 | detailed placement, all floorplan rules met | +8.3 | 0 | not counted | not kept | n/a | 38,684 | 57.3% | 119,092 |
| [full-2](full-2.rst) | RTL 00cb651 (real-6's placement), flow a681e4c | clock tree and global route; sign-off logic checks on the tree's database | -143.7 after the tree (propagated clocks, placement parasitics) | -1,570 at endpoints after repair | worst -75.9 ps after 17,773 hold buffers | 0 at global route | not routed | 41,332 | 61.3% | 145,014 |
| [full-3](full-3.rst) | RTL 00cb651 (full-2's tree), flow f64a66c | global route; first pass of detailed routing twice, stopped in the second pass both times; gate-level bench on the global route's database | -143.7 after the tree (as full-2) | -1,570 at endpoints after repair (as full-2) | worst -75.9 ps (as full-2) | 0 at global route | 96,713 after the first pass (router) | 41,332 | 61.3% | 145,014 |
| [full-4](full-4.rst) | RTL 00cb651, flow ff7a450 (reset registers kept) | clock tree | -79.2 after the tree (propagated clocks, placement parasitics) | -797 at endpoints after repair | worst -64.7 ps after 1,844 hold buffers | not run | not routed | not kept | 57.7% placed | 119,365 at synthesis, 144,405 after the tree |
| [full-5](full-5.rst) | RTL 00cb651, full-4's netlist, ICGx4 unit gates (flow ccd6c93) | clock tree and global route | -25.4 after the tree (propagated clocks, placement parasitics) | -47 at endpoints after repair | none, worst +5.6 ps after 10,065 hold buffers | 0 at global route | not routed | not kept | 57.7% placed | 143,038 after the tree |
| [full-6](full-6.rst) | RTL 00cb651, flow 4f714c9, from an empty build folder | GDS after one detailed-routing pass; whole sign-off run | -3,202 at scan inputs in func at SS (extracted); -104 elsewhere | -9,690 apart from the scan inputs | 27 at SS and 277 at FF, worst -83 ps | 0 at global route | 90,839 (router); 1,795 deck markers in 19 rules; 4,664 shorts | 41,190 | 61.1% | 143,058 standard cells |
| [full-7](full-7.rst) | RTL 00cb651, flow 55e4d1e (synthesis of ac7d923), balanced tree, layer plan, new grid | detailed route: first pass of the whole schedule (63,340 violations, 123.5 min, 46.3 GB peak), stopped early in the second pass | -23.3 after the tree; -33.5 at global route (global-route parasitics) | not kept | worst -46.7 ps after 14,222 hold buffers; -62.5 at global route | 0 in the main global route (M2 54.9% of its reduced capacity); 6 grid cells one track over after the repair hook | 63,340 router violations after the first pass (full-6: 90,839) | not kept | 57% placed | 141,481 after the tree |
| [full-8](full-8.rst) | RTL 00cb651, full-7's placement, tree again with the flow after 53f98d5: kit delay cells for hold; trial A scan links by arrival windows, trial B by whole tree families | clock tree (A and B); global route of A stopped in its hook (EST-0104), of B stopped at its 16th extra iteration | -26.5 (A), -22.2 (B) after the tree | not kept | none after repair, worst +8.9 ps (A and B); 7,813 hold cells (A), 4,673 (B) | A: 0 after 29 extra iterations; B: 167 grid cells at the 15th | not routed | not kept | not kept | 144,890 (A), 142,072 (B) after the tree |
| [full-9](full-9.rst) | RTL 00cb651, flow a159c69 with scan clusters within 20 um (5c6f2b7), from an empty build folder | global route, stopped in its 25th extra iteration | -32.4 after the tree | not kept | none after repair, worst +9.5 ps; 6,319 hold cells | 70 grid cells at the 5th extra iteration, 8 at the 10th, 16 at the 15th | not routed | not kept | not kept | 143,306 after the tree |
| [full-10](full-10.rst) | RTL 00cb651, flow 6c9531d, from an empty build folder, 12 threads on an idle machine; ECO stage with the flows of 7b971ec to 2ed8ee0 | detailed route clean; sign-off timing on it (-84.7 ps setup, -110.5 ps hold); ECO repair; ECO route stopped five times by DRT-1231 in its third pass, then (flow 2ed8ee0) clean after seven passes in 2 h 19 min; global route again with the hook of the fix | -32.4 after the tree; -66.3 at global route (-49.0 with the fix) | -18,232 at endpoints after the hook's repair | none after the tree (+9.5 ps); -112.7 ps at 807 endpoints at global route (-59.2 ps at 307 with the fix) | 0 in the main route | 61,881 after the first pass, 0 after the sixth (router) | not kept | not kept | 143,306 after the tree |
| [full-11](full-11.rst) | RTL 00cb651, flow 1982da0 (global-route hook of 50cc9d9), from an empty build folder on a new machine, 12 threads; trial B with repeaters every 60 um on the tree | detailed route clean after eight passes (2 h 41 min); the sign-off's timing on it; trial B to global route; ECO stage at ebfd7e8 (repair 65 min, ECO route clean after seven passes, GDS) and the sign-off's timing, electrical, drc, lvs and routing on it | -32.4 after the tree; -49.0 at global route; -69.6 on the clean route (extracted, sign-off); -10.2 at 6 endpoints after the ECO stage (sign-off) | -6,050 on the clean route | +9.5 ps after 3,901 hold buffers; -59.2 ps at global route; -56.7 ps at 347 endpoints at FF on the clean route; -6.1 ps at 4 endpoints at SS after the ECO stage, met at TT and FF | 0 in the main route | 63,794 after the first pass, 0 after the eighth (router); ECO route 0 after the seventh pass; sign-off `drc` passes, `routing` finds 1 M3 corner-spacing marker | not kept | not kept | 133,470 in the legalizer's count at global route |
| [full-12](full-12.rst) | RTL 00cb651, flow 873eed8 from an empty build folder, 12 threads; global route again at 1d094a5 on 4 threads, with the clock trim in a session of its own | global route (the trim in the main route's session took the latest clock pin to 829.6 ps and was stopped; again with the trim in its own session, complete) | -32.4 after the tree; -40.7 at global route | -2,737 at endpoints after the stage's repair | +9.5 ps after 3,901 hold buffers; -34.4 ps at global route | 0 in the main route | not routed | not kept | not kept | 134,399 in the legalizer's count at global route |
| [full-13](full-13.rst) | RTL 00cb651, flow 681fe27 through the tree and afe07a0 from global route (hold repair in the global-route stage), from an empty build folder on a new machine, 12 threads | detailed route clean after eight passes (3 h 6 min, peak 49.0 GB resident with 6.0 GB in swap); the sign-off's extraction and timing on it; own skew 98.7 ps at SS | -32.4 after the tree; -41.5 at global route; -80.7 on the clean route (404 endpoints, extracted, sign-off) | -2,583 at global route; -7,120 on the clean route | +9.5 ps after 3,901 hold buffers; +6.5 ps at global route after 5,608 more; on the clean route +19.4 ps at SS, -3.3 ps at FF (2 endpoints) | 0 in the main route and after the repair | 78,872 after the first pass, 0 after the eighth (router) | not kept | not kept | 141,230 at global route |
| [full-14](full-14.rst) | RTL d918e7c (the first mend of the two defects; frozen since at 3b40b87), flow 94c5733, from an empty build folder on a new machine, 12 threads | global route (stopped before the detailed route) | -0.07 after the tree; -126.4 before the stage's repair; -65.1 at the end of the global-route stage | -3,494 at the end of the global-route stage | +3.2 ps after the tree; -11.8 ps at the end of the global-route stage after 5,283 hold buffers | 0 in the main route; not read after the repair | not routed | 19,822 um2 of cells at synthesis | 53.1% at synthesis | 119,757 at synthesis, 152,893 at global route |
| [full-15](full-15.rst) | RTL 3b40b87 (frozen), flow 428a5e0 (trim bounded at the median), from an empty build folder, 12 threads | detailed route, stopped in its third pass at the end of the session | -50.0 after the tree; -44.5 at the end of the global-route stage | -2,801 at the end of the global-route stage | +8.3 ps after the tree; -39.7 ps at the end of the global-route stage (59 endpoints, port_in0 skid registers) | 0 in the main route; not read after the repair | 90,336 after the first pass | 19,808 um2 of cells at synthesis | 53.1% at synthesis | 119,722 at synthesis, 145,235 at global route |
| [full-16](full-16.rst) | RTL cbc92cc (frozen), flow 76664f0 (starting utilization 53.1%), from an empty build folder, 12 threads | detailed route, clean after ten passes (second start; the first was stopped at its eighth pass), then the sign-off's extraction and timing of it | -16.8 after the tree; -47.7 at the end of the global-route stage; -109.9 extracted on the clean route (373 endpoints) | -1,961 at the end of the global-route stage; -8,280 extracted on the clean route | +7.4 ps after the tree; -8.7 ps at the end of the global-route stage (6 endpoints); -12.7 ps at FF extracted on the clean route (24 endpoints, met at SS and TT) | 0 in the main route; not read after the repair | 89,239 after the first pass, 0 after the tenth | 19,887 um2 of cells at synthesis | 53.2% at synthesis | 120,334 at synthesis, 144,569 at global route |
| [full-17](full-17.rst) | RTL cbc92cc (frozen), flow 76664f0 through the detailed route (full-16 again, on a new machine), from an empty build folder, 12 threads | detailed route: first two passes as full-16's, stopped at the start of the third | -16.8 after the tree; -47.7 at the end of the global-route stage (full-16's figures) | -1,961 at the end of the global-route stage | +7.4 ps after the tree; -8.7 ps at the end of the global-route stage | 0 in the main route | 89,239 after the first pass (full-16's) | 19,887 um2 of cells at synthesis | 53.2% at synthesis | 120,334 at synthesis |
| [full-18](full-18.rst) | RTL cbc92cc (frozen), flow 76664f0 through the global-route stage (full-16 again, on a new machine), from an empty build folder, 12 threads; ECO stage's steps traced on the stand-in; hand-off views of the global-route database (handoff-2) | global route; first pass of the detailed route on 6 threads, stopped | -16.8 after the tree; -47.7 at the end of the global-route stage (full-16's figures) | -1,961 at the end of the global-route stage | +7.4 ps after the tree; -8.7 ps at the end of the global-route stage | 0 in the main route | first pass stopped at 60% (48,565 violations) on 6 threads | 19,887 um2 of cells at synthesis | 53.2% at synthesis | 120,334 at synthesis |
