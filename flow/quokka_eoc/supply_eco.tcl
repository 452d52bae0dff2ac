# Supply connection ECO on the final top

# Read the final top
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# Count supply pins on no net
set before 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr before
    }
  }
}

# Connect late cells to the supplies
# Lift dont_touch around global_connect, because it passes over cells that are
# dont_touch, and run 21's shift-hold delay cells were placed without supply
# connections. The cells already abut the row rails, so only the database's
# connections change, and the GDS stays as written.
source $::env(PROJECT_ROOT)/flow/common/eco_steps.tcl
connect_supplies

# Check and save
set after 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr after
    }
  }
}
puts "supply eco: $before supply pins on no net before, $after after"
if {$after > 0} {
  error "supply eco: $after supply pins still on no net"
}
write_db $::env(ECO_ODB)
