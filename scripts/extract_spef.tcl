source flow/config.tcl
set_thread_count 4
read_db $::env(VIEW_DB)

# EXTRACTION
# The kit has one set of RC rules, so the corners' files are the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir $::env(VIEW_DIR)
foreach corner {slow typical fast} {
  write_spef $::env(VIEW_DIR)/hle_$corner.spef
}
