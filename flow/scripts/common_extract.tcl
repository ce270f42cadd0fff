# EXTRACTION
# One run a corner of the kit's extraction rules, on the routed layout.
read_db $::env(LAYOUT_DB)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
