# Placed timing report

source $::env(PROJECT_ROOT)/flow/common/report_timing.tcl

# Report the lane checks at the serializer
# The capture is the macro's own setup and hold against clk_out, from its Liberty.
set lane_file $::env(REPORTS_DIR)/lane_checks.rpt
puts "timing: serializer lane checks in $lane_file"
set lane_pins [get_pins u_serializer/lane_data*]
report_checks -path_delay max -scenes slow -to $lane_pins -format full_clock_expanded -digits 3 > $lane_file
report_checks -path_delay min -scenes fast -to $lane_pins -format full_clock_expanded -digits 3 >> $lane_file
report_checks -path_delay max -scenes slow -to $lane_pins -group_path_count 64 -format end >> $lane_file

# List the worst endpoints of each group
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -format end \
    > $::env(REPORTS_DIR)/timing_slow_endpoints.rpt
