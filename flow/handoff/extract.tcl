read_db $::env(HANDOFF_ODB)

# cut resistance, in ohms a cut
# These are the platform's figures, which set_layer_rc gives only to the
# timer. The extractor reads them from the technology.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# one rule set
# ASAP7's rules have a single corner, so every corner's SPEF is this one.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
