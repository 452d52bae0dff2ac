# Antenna ECO on the routed partition

source $::env(PROJECT_ROOT)/flow/common/eco_steps.tcl
read_liberty $::env(ECO_LIBERTY)
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)

# List the nets that still break the rule
check_antennas -report_violating_nets -report_file $::env(ECO_REPORTS)/antenna_before.log
set names {}
set report [open $::env(ECO_REPORTS)/antenna_before.log]
foreach line [split [read $report] \n] {
  if {[regexp {^\s*Net:\s+(\S+)} $line - name]} {
    lappend names $name
  }
}
close $report
set names [lsort -unique $names]
if {[llength $names] == 0} {
  write_db $::env(ECO_OUT)
  puts "antenna eco: 0 nets, written to $::env(ECO_OUT)"
  exit
}

# Note the placed cells
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
  }
}
set layers [expr {[info exists ::env(ECO_LAYERS)] ? $::env(ECO_LAYERS) : "met1-met4"}]
set_routing_layers -signal $layers -clock $layers
global_route -start_incremental

# Split each net halfway along its span
# A net that keeps its violation after the diode rounds is a long wire that
# already has diodes, and the repair adds no second round of them. A buffer at
# the middle of the span from the driver to the farthest load halves the metal
# that each gate sees. A clock net gets a clkbuf_16, because the buf_4 that
# depth-4 top run 1 put in clknet_3_4_0_clk drove 229 fF at 0.99 ns of slew.
set nets {}
set index 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "antenna eco: net $name is not in the database"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "antenna eco: net $name has no driver"
  }
  lassign [span_middle $net $driver] x y span
  set cell [expr {[$net getSigType] eq "CLOCK" ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__buf_4"}]
  set buffer [sta::sta_to_db_inst [insert_buffer -net $name -buffer_cell $cell -location [list $x $y] \
    -buffer_name antenna_buffer_$index -net_name antenna_net_$index]]
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  puts [format "antenna eco: %s split at (%.1f, %.1f) um, %.0f um from its driver to its farthest load" $name $x $y $span]
  incr index
}

# Place the new buffers only
place_changed_cells $placed {}

# Route the changed nets again
foreach net [concat $nets [reroute_pin_nets]] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/5_route_drc.rpt -output_maze $::env(ECO_REPORTS)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Give the new buffers' inputs diodes
# A split beside a macro leaves the longer half at the buffer's input (530 um
# over an SRAM in depth-4 top run 2), which the diode rounds then repair.
set ::env(REPORTS_DIR) $::env(ECO_REPORTS)
set ::env(RESULTS_DIR) $::env(ECO_REPORTS)
source $::env(PROJECT_ROOT)/flow/common/antenna_rounds.tcl

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
connect_supplies

# Check and save
set left [check_antennas -report_violating_nets -report_file $::env(ECO_REPORTS)/antenna_after.log]
if {$left > 0} {
  error "antenna eco: $left nets still break the rule"
}
write_db $::env(ECO_OUT)
puts "antenna eco: [llength $names] nets, written to $::env(ECO_OUT)"
