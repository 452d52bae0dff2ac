# Clock ECO extraction

# Extract the routed top at each corner
read_db $::env(ECO_ODB)
set_thread_count $::env(ECO_THREADS)
define_process_corner -ext_model_index 0 X
foreach {corner rules} $::env(ECO_RC_CORNERS) {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(ECO_DIR)/$corner.spef
  puts "clock eco extract: $corner written"
}
