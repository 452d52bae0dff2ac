# Slow-corner timing report

set report_file $::env(REPORTS_DIR)/timing_slow.rpt
puts "timing: setup at the slow corner, worst paths in $report_file"
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3

# Worst endpoints, then the worst paths in full
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format end > $report_file
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 3 >> $report_file

# Constraint coverage
check_setup -verbose >> $report_file
