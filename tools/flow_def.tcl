# Database to DEF for the open tools

read_db $::env(DEF_FROM)
write_def $::env(DEF_TO)
