source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_repair.odb 5_3_eco_repair.sdc

# the nets that the repair changed, then fill
# This step runs apart from the extractions before and after it, under
# jemalloc: with the C library's allocator the router outgrew 48 GB and
# swap in full-10, and under jemalloc the extraction crashes.
set_propagated_clock [all_clocks]
detailed_route -droute_end_iter [expr {$::env(CCB_ROUTE_MORE_ITERATIONS) - 1}] -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_3_eco_route.odb
write_sdc $::env(RESULTS_DIR)/5_3_eco_route.sdc
