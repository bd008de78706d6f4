source [file join [file dirname [file normalize [info script]]] .. lib flow.tcl]

# the main route may leave a few grid cells over capacity; more than the
# bound is not the detailed router's to clear
proc overflow_cells {report} {
  if {![file exists $report]} {
    return 0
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
set overflow [overflow_cells $::global_route_congestion_report]
puts "global route: $overflow grid cells over capacity"
if {$overflow > [setting CCB_GRT_MAX_OVERFLOW]} {
  error "global route left $overflow grid cells over capacity, more than CCB_GRT_MAX_OVERFLOW"
}

# The tree's trim and the setup repair follow in a session of their own that
# loads the database written here (flow/ccb/grt_clock_stage.tcl, mk/flow.mk).
# Run here, in the session of the main route, the trim's incremental routes
# ended over capacity (GRT-0115) and took the latest clock pin from 666.6 to
# 829.6 ps in run full-12, while the same trim on the same route loaded from
# the database reached 636.2 ps (runs/full-12.rst).

# congestion map for the run record
if {[catch {gui::dump_heatmap Routing $::env(REPORTS_DIR)/congestion_map.csv} message]} {
  puts "WARNING: no congestion map: $message"
}
