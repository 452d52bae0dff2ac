# Top clock trunks

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Find the band between the SRAMs and the partitions
set partitions [get_cells -filter "ref_name == colgroup" *]
set sram_top 0.0
foreach sram [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] {
  set sram_top [expr {max($sram_top, [[[$block findInst [get_full_name $sram]] getBBox] yMax] / $dbu)}]
}
set partition_bottom 1e9
foreach partition $partitions {
  set partition_bottom [expr {min($partition_bottom, [[[$block findInst [get_full_name $partition]] getBBox] yMin] / $dbu)}]
}
set ::trunk_band_y [expr {($sram_top + $partition_bottom) / 2.0}]
set ::trunk_leaf_y [expr {$partition_bottom - 10.0}]

# Root beside the clock muxes
set clock_pin [[[$block findInst u_serializer] findITerm clk_out] getBBox]
set ::trunk_root_x [expr {[$clock_pin xCenter] / $dbu}]
set ::trunk_root_y [expr {[$clock_pin yMax] / $dbu + 50.0}]

# Buffer one trunk level
# insert_buffer appends a number to the names that it is given, so the buffer
# and its net are renamed afterwards. The net needs a name of its own, since a
# Verilog module can't declare an instance and a net of one name.
proc trunk_buffer {source loads x y name} {
  set inserted [insert_buffer -net $source -load_pins $loads -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  set buffer [[ord::get_db_block] findInst [get_full_name $inserted]]
  $buffer rename $name
  set net [[$buffer findITerm X] getNet]
  $net rename ${name}_net
  $net setSigType CLOCK
  return [get_pins $name/A]
}

# Build a trunk from a mux output to the partitions' pins
# Each pin gets its own line of three buffers: a root beside the mux, a repeater
# halfway along the line and a leaf just below the pin. A shared H-tree needs a
# fourth level at ss_100C_1v60, where one clkbuf_16 stage with 350 fF takes 0.7 ns.
proc build_trunk {name source pins offset} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  foreach pin $pins {
    connect_pin $source $pin
  }
  estimate_parasitics -placement

  set root_x [expr {$::trunk_root_x + $offset}]
  set rise [expr {$::trunk_band_y - $::trunk_root_y}]
  foreach pin $pins {
    set partition [get_full_name [get_cells -of_objects [get_pins $pin]]]
    set pin_x [expr {[[[$block findITerm $pin] getBBox] xCenter] / $dbu}]
    set run [expr {$pin_x - $root_x}]

    # Place the repeater halfway along the path up to the band and along it
    set half [expr {($rise + abs($run) + $::trunk_leaf_y - $::trunk_band_y) / 2.0}]
    if {$half <= $rise} {
      set middle [list $root_x [expr {$::trunk_root_y + $half}]]
    } else {
      set middle [list [expr {$root_x + ($run < 0 ? -1 : 1) * ($half - $rise)}] $::trunk_band_y]
    }

    set leaf [trunk_buffer $source [get_pins $pin] $pin_x $::trunk_leaf_y ${name}_leaf_$partition]
    set repeater [trunk_buffer $source $leaf {*}$middle ${name}_repeater_$partition]
    trunk_buffer $source $repeater $root_x $::trunk_root_y ${name}_root_$partition
  }
  puts "cts: trunk $name from $source to [llength $pins] partition pins"
}

dict for {source pins} $::partition_clock_pins {
  if {$source eq "ring_clock"} {
    build_trunk ring_trunk $source $pins 10.0
  } else {
    build_trunk clock_trunk $source $pins -10.0
  }
}
detailed_placement

# Repair with the tree and trunks built
source $::env(PROJECT_ROOT)/flow/common/cts_post.tcl

# Report clock arrivals
# The partitions' internal insertion from their timing views is included, so the
# latest arrival stands for the flat one.
set latency_file $::env(REPORTS_DIR)/clock_latency_cts.rpt
puts "cts: clock arrivals in $latency_file"
report_clock_latency -include_internal_latency -digits 3 > $latency_file
set report [open $latency_file a]
puts $report "\nPartition clock pins (arrival and slew, ns)"
foreach pin [get_pins -of_objects $partitions -filter "name == clk || name == ring_clk"] {
  puts $report [format "%-24s %7.3f %7.3f" [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}
close $report
