# PARASITICS FOR THE REPAIR
# Extraction drops the router's patches from the database, so it runs in a
# session of its own that writes only the SPEF.
read_db $::env(RESULTS_DIR)/6_1_fill.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_before.spef
