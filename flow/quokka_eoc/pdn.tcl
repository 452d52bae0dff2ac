# Quokka-EOC power grid

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met5 [$tech findLayer met5]

# Connect the supplies
# Keep the serializer's analog supply on its own nets.
puts "pdn: connecting supplies"
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
add_global_connection -net avdd -inst_pattern {^u_serializer$} -pin_pattern {^avdd$} -power
add_global_connection -net avss -inst_pattern {^u_serializer$} -pin_pattern {^avss$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Keep met5 off the serializer and its keep-out
# Block met5 there, so that the grid leaves it free for the lanes and clk_out,
# and remove the blockage again after the grid. The free area reaches 150 um
# beyond the keep-out on each side, so that the 32 lanes of each side leave their
# pins on met5 tracks that no strap takes.
set lane_fanout [ord::microns_to_dbu 150.0]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "met4"} {
        odb::dbObstruction_create $block $met5 [expr {[$box xMin] - $lane_fanout}] [$box yMin] \
            [expr {[$box xMax] + $lane_fanout}] [$box yMax]
    }
}

# Define the core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAM rings
# Their vccd1 and vssd1 rings are on met4, joined from the met5 straps above.
define_pdn_grid -name sram -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# Join the partitions
# Their power pins are full-height met4 straps, joined from met5.
define_pdn_grid -name partition -macro -cells colgroup -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {met4 met5}
