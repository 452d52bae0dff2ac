# Setup repair at placement

# repair_design fixes only slew and capacitance, so setup is repaired here on
# placed wires, before legalization, rather than first after the clock tree.
puts "place: repairing setup on placed wires"
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max -digits 3

# Supplies of the repair buffers
global_connect
