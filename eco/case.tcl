# Writes a deliberately broken copy of the ECO database as DEF, for the tests that a check can fail
read_db $::env(CHECK_DB)
source $::env(CHECK_CASE)
write_def $::env(CASE_DEF)
