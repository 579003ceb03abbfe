read_db $::env(VIEWS_DB)

# extraction
# The kit's rules hold a single process model, index 0, which serves the slow and fast corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_OUT)
