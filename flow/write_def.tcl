read_db $::env(DB_FILE)
write_def $::env(DEF_FILE)
