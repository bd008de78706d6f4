# The trim runs on the database that the main route wrote, since in the main
# route's session its incremental routes ended over capacity and made the tree
# later, not earlier (run full-12).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_main.odb 5_1_grt.sdc
source [file join [file dirname [file normalize [info script]]] .. lib flow.tcl]

# as in the main route's session (the platform's global_route.tcl)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [file normalize [info script]]] grt_clock.tcl]

# the trimmed tree stays as it is
hold_clock_tree

# the repair follows in a session of its own (grt_repair_stage.tcl): in this
# session, after the trim, repair_timing stopped on EST-0104 (inconsistent
# parasitics state) even with the estimate taken again, while on the database
# loaded afresh it runs
write_db $::env(RESULTS_DIR)/5_1_grt_clock.odb
