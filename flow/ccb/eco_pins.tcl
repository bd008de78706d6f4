source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_repair.odb 5_3_eco_repair.sdc

# The router's pin access on the repaired database, written for
# flow/eco_pins.py, which lists the nets whose wire meets a pin away from the
# pin's preferred access point. Nothing here changes the route.
pin_access
write_db $::env(RESULTS_DIR)/5_3_eco_pins.odb
