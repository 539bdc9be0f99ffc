# DEF of a database

read_db $::env(CHECK_DB)
write_def $::env(DEF_OUTPUT)
