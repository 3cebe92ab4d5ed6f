# PARASITICS
# The kit's extraction rules hold one model, a typical one, so every corner takes the same
# extraction.
read_db $::env(VIEW_ODB)
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
