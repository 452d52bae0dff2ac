# Timing view and abstract of a routed block

# Read the settings
# Run once for each corner, because with several corners loaded every view would
# get the slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set liberty $::env(VIEW_LIBERTY)
set rc_rules $::env(VIEW_RC_RULES)
set out_dir $::env(VIEW_DIR)
set design $::env(VIEW_DESIGN)
puts "views: $design at $corner"

# Load the routed block
read_db $::env(VIEW_ODB)
read_liberty $liberty
foreach lib [split [string trim [expr {[info exists ::env(VIEW_MACRO_LIBS)] ? $::env(VIEW_MACRO_LIBS) : ""}]]] {
  if {$lib ne ""} {
    read_liberty $lib
  }
}

# Extract at the corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/${design}_$corner.spef
read_spef $out_dir/${design}_$corner.spef

# Read the constraints without drivers
set ::clock_tree_built 1
set ::timing_view 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Zero the source latency, because the model carries only the block's own insertion.
set_clock_latency -source 0 [all_clocks]
report_parasitic_annotation

# Write the views
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
