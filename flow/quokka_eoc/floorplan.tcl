# Quokka-EOC macro and pin placement

# Read the floorplan figures
source $::env(TOP_FLOORPLAN_TCL)
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set keepout $::floorplan(top.serializer_keepout_um)
set gap $::floorplan(top.sram_gap_um)
lassign $::floorplan(top.partition_size_um) partition_width partition_height

# Find the macros of one master, by instance name
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName] $inst
        }
    }
    return $found
}

# Place a macro on the site grid and fix it
proc place_fixed {inst x y orientation} {
    set site [ord::microns_to_dbu 0.46]
    set x [ord::dbu_to_microns [expr {round([ord::microns_to_dbu $x] / double($site)) * $site}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-36s at (%.2f, %.2f) %s" [$inst getName] $x $y $orientation]
}

# Place the partitions in a row under the column-port band
# Partition p sits under region-columns 12p to 12p+11.
puts "floorplan: placing the partitions"
foreach {name inst} [macros_of colgroup] {
    regexp {_(\d+)$} $name -> index
    place_fixed $inst [lindex $::floorplan(top.partition_x_um) $index] $::floorplan(top.partition_y_um) R0
}

# Place the serializer at the middle of the bottom edge
puts "floorplan: placing the serializer"
lassign [macros_of eoc_serializer] name serializer
set serializer_x $::floorplan(top.serializer_x_um)
set serializer_y $::floorplan(top.serializer_y_um)
place_fixed $serializer $serializer_x $serializer_y R0
set serializer_x [ord::dbu_to_microns [[$serializer getBBox] xMin]]
set serializer_width [ord::dbu_to_microns [[$serializer getMaster] getWidth]]
set serializer_height [ord::dbu_to_microns [[$serializer getMaster] getHeight]]

# Place the SRAM row
# Mirror the SRAMs about x (FS), so that the write port faces the partitions
# above and the read port the band below. The SRAMs stand near the core's two
# ends, 60 um apart, the hit buffers outermost and the event queues inward,
# so that the whole middle of the core, about 2 mm wide between the event
# queues, holds the merge with its four head engines, the trigger store and
# the framer round the serializer.
puts "floorplan: placing the SRAMs"
set sram_y $::floorplan(top.sram_y_um)
foreach {name inst} [macros_of sky130_sram_2kbyte_1rw1r_32x512_8] {
    set sram_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set srams($name) $inst
}
set site_width 0.46
set core_box [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core_box xMin]]
set core_right [ord::dbu_to_microns [$core_box xMax]]
set step [expr {ceil(($sram_width + $gap) / $site_width) * $site_width}]
# Keep the outer two 20 um inside the core's ends, because the write port's
# control pins lie on an SRAM's left edge and the read port's on its right
# edge, and the clock tree step buffers each of them a few um outside it.
set edge_margin [expr {ceil(20.0 / $site_width) * $site_width}]
set hit_outer_left [expr {$core_left + $edge_margin}]
set hit_inner_left [expr {$hit_outer_left + $step}]
set event_left [expr {$hit_inner_left + $step}]
set hit_outer_right [expr {floor(($core_right - $edge_margin - $sram_width) / $site_width + 1e-6) * $site_width}]
set hit_inner_right [expr {$hit_outer_right - $step}]
set event_right [expr {$hit_inner_right - $step}]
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

# Block the serializer keep-out
# Keep cells 40 um away and routing below met5 off it, so that only the met5
# lanes and clk_out cross it.
set serializer_box [$serializer getBBox]
set keepout_box [list \
    [expr {[$serializer_box xMin] - [ord::microns_to_dbu $keepout]}] \
    0 \
    [expr {[$serializer_box xMax] + [ord::microns_to_dbu $keepout]}] \
    [expr {[$serializer_box yMax] + [ord::microns_to_dbu $keepout]}]]
foreach layer {met1 met2 met3 met4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}
puts "floorplan: serializer keep-out [lmap value $keepout_box {ord::dbu_to_microns $value}]"

# Keep cells 2 um clear of the routing blockages
# Cells placed against the obstruction left pins within spacing of it, and the
# detailed router kept 4 to 19 markers there (met1 and met2 spacing to the
# obstruction) in every antenna round.
set clearance [ord::microns_to_dbu 2.0]
lassign $keepout_box left bottom right top
set keepout_box [list [expr {$left - $clearance}] $bottom [expr {$right + $clearance}] [expr {$top + $clearance}]]
odb::dbBlockage_create $block {*}$keepout_box

# Keep the global placer below the partitions
# Soft blockages cover the column-port band above the partitions and the
# channels between them. Without them the placer pushed 425 head-engine cells
# past a partition into the band, whose nets can cross the partition only on
# met5. The port buffers that the flow adds after global placement still go
# there, because the detailed placer takes no soft blockage into account. The
# blockages leave the partitions out, because the macro placer subtracts a
# blockage's area and the partitions' area both.
set partition_bottom [ord::microns_to_dbu $::floorplan(top.partition_y_um)]
set partition_top [expr {$partition_bottom + [ord::microns_to_dbu $partition_height]}]
set soft_boxes [list [list [$core_box xMin] $partition_top [$core_box xMax] [$core_box yMax]]]
set channel_left [$core_box xMin]
foreach x [concat $::floorplan(top.partition_x_um) [ord::dbu_to_microns [$core_box xMax]]] {
    set channel_right [ord::microns_to_dbu $x]
    if {$channel_right > $channel_left} {
        lappend soft_boxes [list $channel_left $partition_bottom $channel_right $partition_top]
    }
    set channel_left [expr {$channel_right + [ord::microns_to_dbu $partition_width]}]
}

foreach box $soft_boxes {
    set soft_blockage [odb::dbBlockage_create $block {*}$box]
    $soft_blockage setSoft
}
puts "floorplan: [llength $soft_boxes] soft blockages over the port band and the partition channels"

# Split the rows at the keep-out, so no tap cell lands in it
lassign $keepout_box keepout_left keepout_bottom keepout_right keepout_top
set split_rows 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $keepout_top || [$row_box xMax] <= $keepout_left || [$row_box xMin] >= $keepout_right} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set row_name [$row getName]
    set row_orientation [$row getOrient]
    set site_count [$row getSiteCount]
    odb::dbRow_destroy $row
    set left_sites [expr {($keepout_left - $row_x) / $site_width}]
    set right_start [expr {($keepout_right - $row_x + $site_width - 1) / $site_width}]
    if {$left_sites > 0} {
        odb::dbRow_create $block ${row_name}_left $site $row_x $row_y $row_orientation HORIZONTAL $left_sites $site_width
    }
    if {$right_start < $site_count} {
        odb::dbRow_create $block ${row_name}_right $site [expr {$row_x + $right_start * $site_width}] $row_y \
            $row_orientation HORIZONTAL [expr {$site_count - $right_start}] $site_width
    }
    incr split_rows
}
puts "floorplan: $split_rows rows split at the keep-out"

# Constrain the column ports to the top edge
# Column c's ports stay within its 1/48 of the strip, above its partition.
puts "floorplan: constraining the column ports"
set columns $::floorplan(strip.region_columns)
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

# Put command, main reset and test controls left of the serializer
set left_edge [expr {$serializer_x - $keepout - 5}]
set left_ports [get_ports {cmd_trigger cmd_valid cmd_code[*] rst_n test_clk test_mode scan_en scan_in[0] scan_out[0]}]
set_io_pin_constraint -pin_names $left_ports -region bottom:[expr {$left_edge - 150}]-$left_edge

# Put ring ports and ring reset right of the serializer
set right_edge [expr {$serializer_x + $serializer_width + $keepout + 5}]
set right_ports [get_ports {ring_clk ring_in ring_load ring_out rst_ring_n scan_in[1] scan_out[1]}]
set_io_pin_constraint -pin_names $right_ports -region bottom:$right_edge-[expr {$right_edge + 150}]

# Put each partition's chains under it
# Chains 0 and 1 are the top's own, and each partition has an equal run of the rest.
set partition_chains [expr {([llength [get_ports {scan_in[*]}]] - 2) / 4}]
foreach {name inst} [macros_of colgroup] {
    regexp {_(\d+)$} $name -> index
    set names {}
    for {set chain [expr {2 + $partition_chains * $index}]} {$chain < 2 + $partition_chains * ($index + 1)} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set left [lindex $::floorplan(top.partition_x_um) $index]
    set_io_pin_constraint -pin_names [get_ports $names] -region bottom:$left-[expr {$left + $partition_width}]
}

# Draw reference clock and link pins on met5 under the serializer
# Run each pin from the bottom edge up to its macro pin and overlap it, because
# met5 runs horizontally and the router would not take them straight down. Keep
# their nets free of port buffers, which could not sit in the keep-out.
foreach port [get_ports {ref_clk link_p[*] link_n[*]}] {
    set name [get_full_name $port]
    set macro_pin [[$serializer findITerm $name] getBBox]
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer met5] [$macro_pin xMin] 0 [$macro_pin xMax] [$macro_pin yMax]
    $bpin setPlacementStatus FIRM
    [[$block findBTerm $name] getNet] setDoNotTouch 1
}

# Place the other ports
puts "floorplan: placing the other ports"
place_pins -hor_layers met3 -ver_layers met2
puts "floorplan: [llength [$block getBTerms]] ports placed"
