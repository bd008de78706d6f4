source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_clock.odb 5_1_grt.sdc
source [file join [file dirname [file normalize [info script]]] .. lib flow.tcl]

# as in the main route's session (the platform's global_route.tcl)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# port budgets from the trimmed tree
# the trim moved clock pins by up to 65 ps, and the budgets count from the
# clock pin at the mean arrival, as at sign-off
set ::clock_tree_built 1
read_sdc [setting CCB_FLOW_SDC]
read_sdc [file join [file dirname [file normalize [info script]]] .. .. constraints ccb_scan.sdc]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental

# slew and capacitance
repair_design_helper

# setup, worst paths only, in a bounded number of passes
# a full setup repair at this stage ran over an hour (full-2); the routed
# database gets its full repair in the ECO stage, against extracted parasitics
repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN 0] -repair_tns 0 \
  -max_passes [setting CCB_GRT_REPAIR_PASSES] -skip_last_gasp -verbose

# hold, with the kit's delay cells as after the tree (cts_repair.tcl)
set delay_cells [get_lib_cells -quiet [setting CCB_HOLD_DELAY_CELLS]]
if {![llength $delay_cells]} {
  error "no library cell matches CCB_HOLD_DELAY_CELLS"
}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin [setting CCB_GRT_HOLD_MARGIN] -verbose
set_dont_use $delay_cells

detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# the trim's and the repair's cells join the supply nets, once, at the end:
# global_connect skips held cells (ODB-0383), so the tree is let go for it
foreach inst [[block] getInsts] {
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    $inst setDoNotTouch 0
  }
}
global_connect
hold_clock_tree

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

write_db $::env(RESULTS_DIR)/5_1_grt.odb
