read_db $::env(VIEW_DB)

# EXTRACTION
# The kit has one rule set, so every corner's SPEF comes from the same rules.
define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_SPEF)
