# Quokka-EOC macro and pin placement

source $::env(TOP_FLOORPLAN_TCL)
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set keepout $::floorplan(serializer_keepout_um)
set gap $::floorplan(sram_gap_um)
lassign $::floorplan(partition_size_um) partition_width partition_height

# Macros of one master, by instance name
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName] $inst
        }
    }
    return $found
}

# Place a macro and keep it there
proc place_fixed {inst x y orientation} {
    set site [ord::microns_to_dbu 0.46]
    set x [ord::dbu_to_microns [expr {round([ord::microns_to_dbu $x] / double($site)) * $site}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-36s at (%.2f, %.2f) %s" [$inst getName] $x $y $orientation]
}

# Partitions in one row under the column-port band
# Partition p sits under region-columns 12p to 12p+11.
puts "floorplan: placing the partitions"
foreach {name inst} [macros_of colgroup] {
    regexp {_(\d+)$} $name -> index
    place_fixed $inst [lindex $::floorplan(partition_x_um) $index] $::floorplan(partition_y_um) R0
}

# Serializer at the middle of the bottom edge
puts "floorplan: placing the serializer"
lassign [macros_of eoc_serializer] name serializer
set serializer_x $::floorplan(serializer_x_um)
set serializer_y $::floorplan(serializer_y_um)
place_fixed $serializer $serializer_x $serializer_y R0
set serializer_x [ord::dbu_to_microns [[$serializer getBBox] xMin]]
set serializer_width [ord::dbu_to_microns [[$serializer getMaster] getWidth]]
set serializer_height [ord::dbu_to_microns [[$serializer getMaster] getHeight]]

# SRAM row
# Mirrored about x (FS), so the write port faces the partitions above and the
# read port the head engines below. The event queues flank the serializer, the
# hit buffers go under their own partitions as far as the 60 um channels allow.
puts "floorplan: placing the SRAMs"
set sram_y $::floorplan(sram_y_um)
foreach {name inst} [macros_of sky130_sram_2kbyte_1rw1r_32x512_8] {
    set sram_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set srams($name) $inst
}
set event_left [expr {$serializer_x - $keepout - $gap - $sram_width}]
set event_right [expr {$serializer_x + $serializer_width + $keepout + $gap}]
set hit_inner_left [expr {$event_left - $gap - $sram_width}]
set hit_inner_right [expr {$event_right + $sram_width + $gap}]
set hit_outer_left [expr {min([lindex $::floorplan(partition_x_um) 0] + ($partition_width - $sram_width) / 2, $hit_inner_left - $gap - $sram_width)}]
set hit_outer_right [expr {$die_width - $hit_outer_left - $sram_width}]
set sram_x [dict create \
    u_hit_buffer_0 $hit_outer_left \
    u_hit_buffer_1 $hit_inner_left \
    u_event_queue_0 $event_left \
    u_event_queue_1 $event_right \
    u_hit_buffer_2 $hit_inner_right \
    u_hit_buffer_3 $hit_outer_right]
foreach name [lsort [array names srams]] {
    regexp {^(u_\w+?_\d)/} $name -> owner
    place_fixed $srams($name) [dict get $sram_x $owner] $sram_y MX
}

# Serializer keep-out
# No cells within 40 um, and no routing below met5, so only the met5 lanes and
# clk_out cross it.
set serializer_box [$serializer getBBox]
set keepout_box [list \
    [expr {[$serializer_box xMin] - [ord::microns_to_dbu $keepout]}] \
    0 \
    [expr {[$serializer_box xMax] + [ord::microns_to_dbu $keepout]}] \
    [expr {[$serializer_box yMax] + [ord::microns_to_dbu $keepout]}]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {met1 met2 met3 met4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}
puts "floorplan: serializer keep-out [lmap value $keepout_box {ord::dbu_to_microns $value}]"

# Column ports on the top edge
# Column c's ports stay within its 1/48 of the strip, above its partition.
puts "floorplan: constraining the column ports"
set columns $::floorplan(region_columns)
set column_width [expr {$die_width / $columns}]
for {set column 0} {$column < $columns} {incr column} {
    set names [list "col_valid\[$column\]" "col_ready\[$column\]"]
    for {set bit [expr {48 * $column}]} {$bit < 48 * ($column + 1)} {incr bit} {
        lappend names "col_data\[$bit\]"
    }
    set left [expr {$column * $column_width + 2}]
    set right [expr {($column + 1) * $column_width - 2}]
    set_io_pin_constraint -pin_names [get_ports $names] -region top:$left-$right
}

# Command, main reset and test controls left of the serializer
set left_edge [expr {$serializer_x - $keepout - 5}]
set left_ports [get_ports {cmd_trigger cmd_valid cmd_code[*] rst_n test_clk test_mode scan_en scan_in[0] scan_out[0]}]
set_io_pin_constraint -pin_names $left_ports -region bottom:[expr {$left_edge - 150}]-$left_edge

# Ring ports and ring reset right of the serializer
set right_edge [expr {$serializer_x + $serializer_width + $keepout + 5}]
set right_ports [get_ports {ring_clk ring_in ring_load ring_out rst_ring_n scan_in[1] scan_out[1]}]
set_io_pin_constraint -pin_names $right_ports -region bottom:$right_edge-[expr {$right_edge + 150}]

# Partition chains under their own partitions
foreach {name inst} [macros_of colgroup] {
    regexp {_(\d+)$} $name -> index
    set chains [list [expr {2 * $index + 2}] [expr {2 * $index + 3}]]
    set names {}
    foreach chain $chains {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set left [lindex $::floorplan(partition_x_um) $index]
    set_io_pin_constraint -pin_names [get_ports $names] -region bottom:$left-[expr {$left + $partition_width}]
}

# Reference clock and links on met5 under the serializer's own pins
# They drop straight down through the keep-out on met5, so each pin is drawn
# directly below its macro pin, where the pin placer would not put a met5 pin.
foreach port [get_ports {ref_clk link_p[*] link_n[*]}] {
    set name [get_full_name $port]
    set macro_pin [[$serializer findITerm $name] getBBox]
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer met5] [$macro_pin xMin] 0 [$macro_pin xMax] [$macro_pin dy]
    $bpin setPlacementStatus FIRM
}

puts "floorplan: placing the other ports"
place_pins -hor_layers met3 -ver_layers met2
puts "floorplan: [llength [$block getBTerms]] ports placed"
