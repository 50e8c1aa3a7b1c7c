# the router's databases open only in its own sessions, so other tools get a DEF
read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
