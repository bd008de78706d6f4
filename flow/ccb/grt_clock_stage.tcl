# Global-route stage, second session: the clock tree's trim on the global
# route's parasitics (grt_clock.tcl), on the database that the main route's
# session wrote. The main route's session
# does neither: there the trim's incremental routes ended over capacity and
# made the tree later, not earlier (run full-12).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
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
