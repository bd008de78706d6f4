source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_route.odb 5_3_eco_route.sdc
source [file join [file dirname [file normalize [info script]]] .. lib flow.tcl]
source [file join [file dirname [file normalize [info script]]] final.tcl]

# timing against the extracted route
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco_after.spef
read_extracted $::env(RESULTS_DIR)/5_3_eco_after.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
