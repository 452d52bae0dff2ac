# Routing-marker ECO on the routed top

# Split the nets that keep routing markers
# A net whose detailed route keeps markers after the antenna rounds loses its
# diodes and gets a buffer halfway along its span, and both halves are routed
# again. In depth-4 top run 22 an SRAM pin net of event queue 1 ran 570 um
# along the SRAM's top edge to a pin buffer in the row above it, under 23
# stacked diodes, and kept 12 markers against the SRAM's met4 obstruction
# through 20 iterations and every later reroute. Routing its wire again with
# the diodes left 5 markers; without them and split, it routed with none. The
# antenna ECO that follows gives the halves new diodes where they need them,
# in a session of its own, because the diode repair crashed (signal 11 in
# RepairAntennas::setDiodeLoc) in a session that had removed diodes.

source $::env(PROJECT_ROOT)/flow/common/eco_steps.tcl
read_liberty $::env(ECO_LIBERTY)
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)

# Read the nets that hold markers
set report_file $::env(ECO_DRC_REPORT)
if {![file exists $report_file]} {
  error "drc eco: the routing report $report_file is missing"
}
set names {}
set markers 0
set report [open $report_file]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
  if {[regexp {^\s*srcs:} $line]} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "drc eco: net $name of the report is not in the database"
      }
      if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        lappend names $name
      }
    }
  }
}
close $report
set names [lsort -unique $names]
puts "drc eco: $markers markers in the routing report, on [llength $names] signal nets"
if {[llength $names] > 40} {
  error "drc eco: [llength $names] nets hold markers, more than a local repair should take"
}
if {[llength $names] == 0} {
  write_db $::env(ECO_OUT)
  puts "drc eco: 0 nets, written to $::env(ECO_OUT)"
  exit
}

set_routing_layers -signal met1-met5 -clock met1-met5
global_route -start_incremental

# Strip the diodes and split each net
set nets {}
set buffers {}
set index 0
set sites_x [ord::microns_to_dbu 0.46]
set core [$block getCoreArea]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
foreach name $names {
  set net [$block findNet $name]
  set diodes 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match *diode* [[$inst getMaster] getName]]} {
      $iterm disconnect
      odb::dbInst_destroy $inst
      incr diodes
    }
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "drc eco: net $name has no driver"
  }
  lassign [span_middle $net $driver] x y span

  # Clear the fill round the middle
  # Only the fill within 40 um goes, because filling the whole routed top
  # again took over 50 minutes (dbInst::create checks every new name).
  set clear [ord::microns_to_dbu 40]
  set cx [ord::microns_to_dbu $x]
  set cy [ord::microns_to_dbu $y]
  set fills 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box xCenter] - $cx) < $clear && abs([$box yCenter] - $cy) < $clear} {
      odb::dbInst_destroy $inst
      incr fills
    }
  }
  set cell [expr {[$net getSigType] eq "CLOCK" ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__buf_4"}]
  set buffer [sta::sta_to_db_inst [insert_buffer -net $name -buffer_cell $cell -location [list $x $y] \
    -buffer_name drc_buffer_$index -net_name drc_net_$index]]

  # Put the buffer on the site grid
  # The legalizer left an off-grid buffer where it stood and failed its check
  # (DPL-0006), so it starts on the nearest site and row.
  set x_dbu [expr {[$core xMin] + round(([ord::microns_to_dbu $x] - [$core xMin]) / double($sites_x)) * $sites_x}]
  set y_dbu [expr {[$core yMin] + round(([ord::microns_to_dbu $y] - [$core yMin]) / double($row_height)) * $row_height}]
  $buffer setLocation $x_dbu $y_dbu
  $buffer setPlacementStatus PLACED
  lappend buffers $buffer
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  puts [format "drc eco: %s lost %d diodes and was split at (%.1f, %.1f) um, %.0f um from its driver to its farthest load, %d fill cells cleared" \
    $name $diodes $x $y $span $fills]
  incr index
}

# Place the new buffers only
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers} {
    lappend placed $inst
  }
}
place_changed_cells $placed {}

# Route the changed nets again
foreach net [lsort -unique [concat $nets [reroute_pin_nets]]] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/5_route_drc.rpt -output_maze $::env(ECO_REPORTS)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Fill the cleared sites, connect the supplies and save
filler_placement $::env(FILL_CELLS)
connect_supplies
write_db $::env(ECO_OUT)
puts "drc eco: [llength $names] nets, written to $::env(ECO_OUT)"
