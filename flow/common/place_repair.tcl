# Setup repair at placement

# Repair setup on placed wires
# Repair here, before legalization, because repair_design fixes only slew and
# capacitance and the next setup repair would come after the clock tree.
puts "place: repairing setup on placed wires"
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max -digits 3

# Connect the new buffers' supplies
global_connect
