# Timing report of a stage

# Default to the placement stage
# A hook may set ::report_stage and ::report_parasitics before it sources this file.
if {![info exists ::report_stage]} {
  set ::report_stage place
}
if {![info exists ::report_parasitics]} {
  set ::report_parasitics -placement
}

# Report the worst slack
set report_file $::env(REPORTS_DIR)/timing_$::report_stage.rpt
puts "timing: $::report_stage, worst paths in $report_file"
estimate_parasitics $::report_parasitics
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# Write worst endpoints, then paths
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format end > $report_file
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 3 >> $report_file
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format end >> $report_file

# Check constraint coverage
check_setup -verbose >> $report_file
