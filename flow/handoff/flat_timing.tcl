source [file join [file dirname [info script]] load.tcl]

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set out $::env(FLAT_OUT)
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap input_pins} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap input_pins} -digits 1 > $out/hold.rpt

# summary row, in ps
set row [list $::env(FLAT_MODE) $::env(FLAT_CORNER)]
foreach delay {max min} {
  lappend row [format %.1f [worst_slack -$delay]] [format %.1f [total_negative_slack -$delay]] [sta::endpoint_violation_count $delay]
}
set summary [open $out/summary.tsv w]
puts $summary [join {mode corner setup_worst setup_tns setup_failing hold_worst hold_tns hold_failing} \t]
puts $summary [join $row \t]
close $summary

# the mode's constraints as read, with the reference registers named
write_sdc -no_timestamp -digits 3 $out/ccb_$::env(FLAT_MODE).sdc
