# Parasitics of the routed layout with the kit's extraction rules
read_db $::env(CHECK_DB)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
