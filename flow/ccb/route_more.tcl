source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# further passes of the detailed router from the saved routed database, when
# the route stage left violations; the router starts its pass schedule again
# on the routes it finds
proc drc_violations {report} {
  if {![file exists $report]} {
    error "no report of the router's violations: $report"
  }
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}
set left [drc_violations $::env(REPORTS_DIR)/5_route_drc.rpt]
puts "route: $left violations of the router left by the route stage"
if {$left > 0} {
  set_propagated_clock [all_clocks]
  set iterations [expr {$::env(CCB_ROUTE_MORE_ITERATIONS) - 1}]
  detailed_route -droute_end_iter $iterations -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/5_2_route_more_drc.rpt -drc_report_iter_step 5
}

write_db $::env(RESULTS_DIR)/5_2_route_more.odb
