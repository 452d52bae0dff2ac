# Top clock tree setup

# Keep the tie cell padding
source $::env(PROJECT_ROOT)/flow/common/padding.tcl
set block [ord::get_db_block]

# Move both clock muxes into the pocket above the serializer
# Place the muxes just above the serializer's 40 um keep-out, where clk leaves
# its top edge and the trunks and the top's trees start. Legalize and hold them
# here, because the tree builder moves a root's driver towards its sinks.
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

# Buffer the SRAM inputs at their pins
# Put a buffer just outside each driven input, so that only a stub reaches the
# SRAM and the long wire ends on a standard cell. The SRAM view gives each input
# 0.06 um2 of gate, so a long met3 wire into an address pin broke the antenna
# ratio even with 22 diodes beside it (routed top run 22, ratio 14,870 against at
# most 11,600 with any number of diodes).
set sram_buffers {}
foreach sram [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] {
  set sram_inst [$block findInst [get_full_name $sram]]
  set outline [$sram_inst getBBox]
  foreach iterm [$sram_inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match *conb* [[[$driver getInst] getMaster] getName]]} {
      continue
    }

    # Step out from the nearest edge
    set pin [$iterm getBBox]
    set x [expr {[$pin xCenter] / double($dbu)}]
    set y [expr {[$pin yCenter] / double($dbu)}]
    set gaps [dict create \
      left [expr {[$pin xMin] - [$outline xMin]}] right [expr {[$outline xMax] - [$pin xMax]}] \
      bottom [expr {[$pin yMin] - [$outline yMin]}] top [expr {[$outline yMax] - [$pin yMax]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    switch $edge {
      left {set x [expr {[$outline xMin] / double($dbu) - 5.0}]}
      right {set x [expr {[$outline xMax] / double($dbu) + 1.0}]}
      bottom {set y [expr {[$outline yMin] / double($dbu) - 4.0}]}
      top {set y [expr {[$outline yMax] / double($dbu) + 1.0}]}
    }
    set pin_name [get_full_name $sram]/[[$iterm getMTerm] getName]
    lappend sram_buffers [insert_buffer -load_pins [get_pins $pin_name] -buffer_cell sky130_fd_sc_hd__buf_2 \
      -location [list $x $y] -buffer_name sram_pin_buffer -net_name sram_pin_net]
  }
}
global_connect

# Hold the stub nets
# Repair then neither removes the buffers nor buffers the stubs. A held buffer
# instead stopped hold repair at global routing (RSZ-3006), which buffers its
# input.
foreach buffer $sram_buffers {
  set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
}
puts "cts: [llength $sram_buffers] SRAM inputs buffered at their pins"

# Size up each mux's output gate
# It drives the trunks' roots and the tree's root, which can lie 300 um apart.
foreach pin [get_pins {u_clock_mux_main/*/Y u_clock_mux_ring/*/Y}] {
  set net [get_nets -of_objects $pin]
  if {[get_full_name $net] in {clk ring_clock}} {
    replace_cell [get_cells -of_objects $pin] sky130_fd_sc_hd__nand2_4
  }
}

# Group a net's sink pins into clumps
# Pins closer than the gap, one to the next, share a clump. Each clump is a list
# of {pin x y}, in um.
proc clock_clumps {pins gap} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set points {}
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend points [list $pin [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}]]
  }
  set clumps {}
  while {[llength $points]} {
    set clump [list [lindex $points 0]]
    set points [lrange $points 1 end]
    for {set index 0} {$index < [llength $clump]} {incr index} {
      lassign [lindex $clump $index] - x y
      set rest {}
      foreach point $points {
        lassign $point - point_x point_y
        if {abs($point_x - $x) + abs($point_y - $y) <= $gap} {
          lappend clump $point
        } else {
          lappend rest $point
        }
      }
      set points $rest
    }
    lappend clumps $clump
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $clumps]
}

# Find a clump's centre
proc clump_centre {clump} {
  set x 0.0
  set y 0.0
  foreach point $clump {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {$x / [llength $clump]}] [expr {$y / [llength $clump]}]]
}

# Copy clock gates whose registers lie in separate clumps
# Give each clump its own copy of the gate at its centre. Synthesis gives one
# gate to each enable, and a hit-buffer writer's registers sit both at its
# partition's word bus and beside the merge or its SRAM, up to 1.8 mm apart. The
# builder's H-tree below such a gate put its buffers between the clumps, and its
# leaf wires ran 400 um and more.
set gate_copies 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] {
  set gate_name [get_full_name $gate]
  set sinks [get_pins -of_objects [get_nets -of_objects [get_pins $gate_name/GCLK]] -filter "direction == input"]
  if {[llength $sinks] == 0} {
    continue
  }
  set clumps [clock_clumps $sinks 150.0]
  set original [sta::sta_to_db_inst $gate]
  lassign [clump_centre [lindex $clumps 0]] x y
  $original setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]

  # Create the copies by odb at the top level, as the scan lockup latches are,
  # because make_instance with a hierarchical name left a copy that place_inst
  # and get_cells could not find. Keep brackets and escapes out of the name,
  # because OpenSTA could not match such a copy's nets in the extracted SPEF.
  set index 0
  foreach clump [lrange $clumps 1 end] {
    incr index
    set name [regsub -all {[][/.\\]+} $gate_name _]_copy$index
    set copy [odb::dbInst_create $block [$original getMaster] $name]
    foreach pin {CLK GATE SCE} {
      set net [[$original findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach point $clump {
      set sink [sta::sta_to_db_pin [lindex $point 0]]
      $sink disconnect
      $sink connect $net
    }
    lassign [clump_centre $clump] x y
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
global_connect
puts "cts: $gate_copies clock gate copies for separate clumps"

# Legalize, then hold the muxes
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
# Lift the flow's case analysis on test_mode for this repair, because neither
# buffer_ports nor repair_design touches a net under case analysis. Set the
# dont-use list first, because the flow sets it only after this hook, and repair
# took a probe cell (probec_p_8) whose supply the grid does not reach.
unset_case_analysis [get_ports test_mode]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -slew_margin 20
set_case_analysis 0 [get_ports test_mode]
