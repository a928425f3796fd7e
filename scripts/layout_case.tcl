# Writes a deliberately broken copy of a routed database, for the tests that a check can fail
read_db $::env(CHECK_DB)
source $::env(CHECK_CASE)

file mkdir [file dirname $::env(CASE_DB)]
write_db $::env(CASE_DB)
write_verilog [file rootname $::env(CASE_DB)].v
