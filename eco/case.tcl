# Writes a deliberately broken copy of the ECO database as DEF, for the tests that a check can fail
read_db $::env(CHECK_DB)
set case_changes {}
source $::env(CHECK_CASE)
write_def $::env(CASE_DEF)

# Changes that the case records as a stage would: instance, cause and detail
set handle [open $::env(CASE_DEF).changes.tsv w]
puts $handle "# instance\tcause\tdetail"
foreach row $case_changes {
  puts $handle [join $row "\t"]
}
close $handle
