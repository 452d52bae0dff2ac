# Colgroup pin placement

puts "pins: placing the partition's ports"
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set middle [expr {$width / 2}]
set columns 12
set column_width [expr {$width / $columns}]

# Spread column ports along the top
# Place each column's 50 pins over the middle of its own twelfth, because
# place_pins put columns 5 and 6 at the strip's middle with 5 um between their
# pins, and their buses crowded the horizontal layers there.
set track_pitch 0.46
set track_offset 0.23
set top_y [ord::dbu_to_microns [$die yMax]]
for {set column 0} {$column < $columns} {incr column} {
    set names [list "col_valid\[$column\]" "col_ready\[$column\]"]
    for {set bit [expr {48 * $column}]} {$bit < 48 * ($column + 1)} {incr bit} {
        lappend names "col_data\[$bit\]"
    }
    set left [expr {$column * $column_width + 15}]
    set step [expr {($column_width - 30) / [llength $names]}]
    set index 0
    foreach name $names {
        set x [expr {$left + ($index + 0.5) * $step}]
        set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
        place_pin -pin_name $name -layer met2 -location [list $x $top_y] -pin_size {0.28 2.0} -force_to_die_boundary
        incr index
    }
}

# Place clocks under the top's trunk
set clock_pitch 10
place_pin -pin_name clk -layer met2 -location [list [expr {$middle - $clock_pitch}] 0] -pin_size {0.28 2.0} -force_to_die_boundary
place_pin -pin_name ring_clk -layer met2 -location [list [expr {$middle + $clock_pitch}] 0] -pin_size {0.28 2.0} -force_to_die_boundary

# Keep the word bus central
set word_ports [get_ports {word_data[*] word_valid word_first word_hold bunch_count[*] bunch_locked}]
set_io_pin_constraint -pin_names $word_ports -region bottom:[expr {$middle - 150}]-[expr {$middle + 150}]

# Place scan ports under the middle of their chains
# The chains split the partition from left to right in equal parts.
set chain_count [llength [get_ports {scan_in[*]}]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set center [expr {(2 * $chain + 1) * $width / (2 * $chain_count)}]
    set_io_pin_constraint -pin_names [get_ports "scan_in\[$chain\] scan_out\[$chain\]"] -region bottom:[expr {$center - 20}]-[expr {$center + 20}]
}

# Place controls right of the clocks
set control_ports [get_ports {rst_n rst_ring_n ring_in ring_load ring_out test_mode scan_en}]
set_io_pin_constraint -pin_names $control_ports -region bottom:[expr {$middle + 160}]-[expr {$middle + 260}]

# Place the ports
place_pins -hor_layers met3 -ver_layers met2

puts "pins: [llength [$block getBTerms]] ports placed"
