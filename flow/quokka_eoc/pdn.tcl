# Quokka-EOC power grid

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set met5 [$tech findLayer met5]

# Supply nets
# Cells, SRAMs and partitions join VPWR and VGND. The serializer's analog
# supply stays on its own nets.
puts "pdn: connecting supplies"
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
add_global_connection -net avdd -inst_pattern {^u_serializer$} -pin_pattern {^avdd$} -power
add_global_connection -net avss -inst_pattern {^u_serializer$} -pin_pattern {^avss$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Keep met5 off the serializer and its keep-out
# The lanes and clk_out cross the keep-out on met5. A temporary met5 blockage
# over that area makes the grid leave it free, and is removed afterwards.
set serializer [$block findInst u_serializer]
set keepout [ord::microns_to_dbu 40]
set serializer_box [$serializer getBBox]
set free_met5 [odb::dbObstruction_create $block $met5 \
    [expr {[$serializer_box xMin] - $keepout}] 0 \
    [expr {[$serializer_box xMax] + $keepout}] [expr {[$serializer_box yMax] + $keepout}]]

# Core grid
# met1 rails, met4 straps every 27.2 um in pairs, met5 straps every 27.2 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings
# Their vccd1 and vssd1 rings are on met4, joined from the met5 straps above.
define_pdn_grid -name sram -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# Partitions
# Their power pins are full-height met4 straps, joined from met5.
define_pdn_grid -name partition -macro -cells colgroup -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {met4 met5}

pdngen
odb::dbObstruction_destroy $free_met5

# Digital supply pins on the bottom edge
# Each met4 strap that reaches the bottom edge gets a pin there.
puts "pdn: supply pins on the bottom edge"
set pin_height [ord::microns_to_dbu 2.0]
foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set pins 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met4" || [$box yMin] > 0} {
                continue
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] 0 [$box xMax] $pin_height
            $bpin setPlacementStatus FIRM
            incr pins
        }
    }
    puts "pdn: $net_name has $pins pins on the bottom edge"
}

# Analog supply from the serializer straight down to its own pins
foreach net_name {avdd avss} {
    set net [$block findNet $net_name]
    $net setSpecial
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set macro_pin [[$serializer findITerm $net_name] getBBox]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $met5 [$macro_pin xMin] 0 [$macro_pin xMax] [$macro_pin yMax] STRIPE
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $met5 [$macro_pin xMin] 0 [$macro_pin xMax] [$macro_pin dy]
    $bpin setPlacementStatus FIRM
    puts "pdn: $net_name from the serializer to the bottom edge"
}
