# Parasitics of one level at each corner

set design $::env(DESIGN)
set output $::env(HANDOFF_LEVEL_DIR)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $output
read_db $::env(RESULTS_DIR)/9_finish.odb

# Extract every corner from model 0
# The kit's rules hold one model, so the three files carry the same values under each corner's name.
foreach corner {slow typical fast} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules
  write_spef $output/${design}_$corner.spef
  puts "spef: wrote $output/${design}_$corner.spef"
}
