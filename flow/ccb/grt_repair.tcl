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

# the tree trimmed against the global route's parasitics (grt_clock.tcl),
# then held again
source [file join [file dirname [file normalize [info script]]] grt_clock.tcl]

# the balanced tree stays as it is
# repair swapped seven of full-7's trunk buffers to SLVT for setup paths
# into clock gate enables, which moved whole branches 20 ps earlier
hold_clock_tree

# Slew and capacitance are left to the ECO stage. Repaired here, the slew
# buffers crowded the north band, and the incremental route then moved 452
# clock nets onto detours (8 mm more, 313 um on one port leaf), which took
# hold from -59 to -113 ps at global route in full-10.

# setup, worst paths only, in a bounded number of passes
# a full repair at this stage ran over an hour (full-2); the routed database
# gets its full repair in the ECO stage, against extracted parasitics
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin [setting SETUP_SLACK_MARGIN 0] -repair_tns 0 \
  -max_passes [setting CCB_GRT_REPAIR_PASSES] -skip_last_gasp -verbose
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# congestion map for the run record
if {[catch {gui::dump_heatmap Routing $::env(REPORTS_DIR)/congestion_map.csv} message]} {
  puts "WARNING: no congestion map: $message"
}
