# Antenna repair after global routing

# Run the level's own repair
# A level's routing setup may define route_repair_level, which runs ahead of
# the diodes, and route_finish_level, which runs after them.
if {[llength [info procs ::route_repair_level]]} {
  route_repair_level
}

# Insert antenna diodes
# Repair with a 30% ratio margin, because the routed wires come out longer than
# the guides. A level's routing setup can replace the options in
# ::antenna_repair_args, or give none to leave every antenna to the repair after
# detailed routing.
set antenna_args {-iterations 5}
if {[info exists ::antenna_repair_args]} {
  set antenna_args $::antenna_repair_args
}
if {[llength $antenna_args]} {
  repair_antennas {*}$antenna_args -ratio_margin 30
}

# Run the level's finish
if {[llength [info procs ::route_finish_level]]} {
  route_finish_level
}

# Check placement and antennas
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Report timing on the global routes
set ::report_stage global_route
set ::report_parasitics -global_routing
source $::env(PROJECT_ROOT)/flow/common/report_timing.tcl
