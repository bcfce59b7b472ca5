# PARASITICS
# Extraction drops the router's patches from the database in its session, so
# it runs on its own and writes only the SPEF.
read_db $::env(ECO_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
