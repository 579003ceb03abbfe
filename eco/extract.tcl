# parasitics of an ECO database on the kit update's scaled rules
# A session of its own: extraction drops the router's patch wires from the database that it runs
# on, so no session that writes a database extracts.
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_UPDATE_DIR)/rcx_patterns.rules
write_spef $::env(ECO_EXTRACT_SPEF)
