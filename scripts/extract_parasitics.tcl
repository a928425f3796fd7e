# Parasitics of a routed layout with the kit's extraction rules, or the kit update's
read_db $::env(CHECK_DB)
extract_parasitics -ext_model_file $::env(CHECK_RULES)
write_spef $::env(CHECK_SPEF)
