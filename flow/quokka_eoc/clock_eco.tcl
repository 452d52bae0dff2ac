# Clock ECO on the routed top

# Load the routed top
read_liberty $::env(ECO_LIBERTY)
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set_thread_count $::env(ECO_THREADS)

# Read the cells to insert
# Each line names a pin and the cell that goes in front of it.
set edits {}
set stream [open $::env(ECO_LIST)]
foreach line [split [read $stream] \n] {
  if {[llength $line] == 2 && [string index $line 0] ne "#"} {
    lappend edits $line
  }
}
close $stream

# Note the placed cells
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}

# Start an incremental route
set_routing_layers -signal met1-met5 -clock met1-met5
global_route -start_incremental

# Insert each cell beside its pin
set nets {}
foreach edit $edits {
  lassign $edit pin_name master
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    error "clock eco: no pin $pin_name"
  }
  lappend nets [[sta::sta_to_db_pin $pin] getNet]
  set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
  set buffer [insert_buffer -load_pins $pin -buffer_cell $master \
    -location [list [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]] \
    -buffer_name eco_delay -net_name eco_delay_net]
  lappend nets [[sta::sta_to_db_pin [get_pins [get_full_name $buffer]/X]] getNet]
  puts "clock eco: $master in front of $pin_name"
}

# Place the new cells only
foreach inst $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
check_placement

# Route the changed nets again
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/5_route_drc.rpt -output_maze $::env(ECO_REPORTS)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Repair antennas and draw the pad wires again
# The incremental route drops the met5 wires that the routing stage drew from
# the reference clock and link pins to the serializer.
source $::env(PROJECT_ROOT)/flow/quokka_eoc/route_post_detail.tcl

# Fill and connect the supplies
# Lift dont_touch around global_connect, because it passes over cells that are
# dont_touch.
filler_placement $::env(FILL_CELLS)
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# Check and save
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log
write_db $::env(ECO_OUT)
puts "clock eco: [llength $edits] cells, written to $::env(ECO_OUT)"
