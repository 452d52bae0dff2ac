# Antenna repair after detailed routing

# Repair with a ratio margin, up to five rounds
# The stock repair has no margin and adds no second diode to a net that has one
# (GRT-0243), which left 10 long met3 nets just over their ratio. Each round
# routes the changed nets again with the flow's own iteration cap, and its new
# wires can break the rule on a few other nets, so three rounds still left 3.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
for {set round 1} {$round <= 5 && [check_antennas]} {incr round} {
  puts "route: antenna round $round"
  repair_antennas -ratio_margin 20
  detailed_route {*}$route_args
}
