# Top clock tree setup

source $::env(PROJECT_ROOT)/flow/common/padding.tcl
set block [ord::get_db_block]

# Move both clock muxes into the pocket above the serializer
# clk leaves the serializer's top edge, so the muxes sit just above its 40 um
# keep-out, where the trunks and the top's trees start. The tree builder moves a
# root's driver towards its sinks, so the muxes are legalized here and then held.
set clock_pin [[[$block findInst u_serializer] findITerm clk_out] getBBox]
set dbu [$block getDefUnits]
set pocket_x [expr {[$clock_pin xCenter] / double($dbu)}]
set pocket_y [expr {[$clock_pin yMax] / double($dbu) + 45.0}]
set mux_cells {}
foreach mux {u_clock_mux_main u_clock_mux_ring} offset {-10.0 10.0} {
  foreach cell [get_cells $mux/*] {
    place_inst -name [get_full_name $cell] -location [list [expr {$pocket_x + $offset}] $pocket_y] -status PLACED
    lappend mux_cells [$block findInst [get_full_name $cell]]
  }
}

# Size up each mux's output gate
# It drives the trunks' roots and the tree's root, which can lie 300 um apart.
foreach pin [get_pins {u_clock_mux_main/*/Y u_clock_mux_ring/*/Y}] {
  set net [get_nets -of_objects $pin]
  if {[get_full_name $net] in {clk ring_clock}} {
    replace_cell [get_cells -of_objects $pin] sky130_fd_sc_hd__nand2_4
  }
}
detailed_placement
foreach cell $mux_cells {
  $cell setPlacementStatus FIRM
}

# Take the partitions' clock pins off the muxes' nets
# The top's trees are built for its own registers and SRAMs only. The partitions
# get their own trunks after the tree, early by about their internal insertion.
set ::partition_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == colgroup" *] -filter "name == clk || name == ring_clk"] {
  set net [get_full_name [get_nets -of_objects $pin]]
  dict lappend ::partition_clock_pins $net [get_full_name $pin]
  disconnect_pin $net $pin
}
dict for {net pins} $::partition_clock_pins {
  puts "cts: [llength $pins] partition pins taken off $net"
}

# Buffer test_mode
# The flow holds test_mode at 0, and neither buffer_ports nor repair_design
# touches a net under case analysis, so repair sees the net free for once.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin 20
set_case_analysis 0 [get_ports test_mode]
