read_db $::env(SPEF_ODB)

# The kit's rules hold one model, so every corner extracts model 0.
define_process_corner -ext_model_index 0 $::env(SPEF_CORNER)
extract_parasitics -ext_model_file $::env(SPEF_RULES)
write_spef $::env(SPEF_FILE)
