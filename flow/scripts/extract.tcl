read_db $::env(STAGE_IN)

# in a session of its own, since extraction leaves the database unfit for further routing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
