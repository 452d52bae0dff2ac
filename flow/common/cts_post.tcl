# Constraints after the clock tree

# Read the SDC again
# The port budgets follow the tree's mean arrival, which is known only now.
puts "cts: reading $::env(PROJECT_SDC) with the tree built"
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

# Repair against the new budgets
repair_timing_helper
detailed_placement
check_placement -verbose

# Report timing after repair
set ::report_stage cts
source $::env(PROJECT_ROOT)/flow/common/report_timing.tcl
