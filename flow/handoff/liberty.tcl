source [file join [file dirname [info script]] load.tcl]

# flat reference for checks/handoff
# The model leaves the derates aside, so the paths are timed here without
# them too. The early and late latency of each clock's reference register
# (the one that at_mean_arrival chose for the SDC) let the check place the
# port budgets in a top whose clock reaches the block at time zero.
unset_timing_derate
set reference [open $::env(HANDOFF_PORTS) w]
worst_slack -max
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  set line [list latency $clock]
  foreach side {min max} {
    dict for {edge seconds} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
        lappend line [format %.3f [sta::time_sta_ui $seconds]]
      }
    }
  }
  puts $reference [join [lappend line [get_full_name $::clock_arrival::chosen($key)]] \t]
}
source [file join [file dirname [info script]] ports.tcl]
write_port_paths $reference
close $reference

write_timing_model -library_name ccb_$::env(HANDOFF_CORNER) -cell_name ccb $::env(HANDOFF_LIB)
