# Quokka-EOC supply pins

set block [ord::get_db_block]
set met5 [[ord::get_db_tech] findLayer met5]
set serializer [$block findInst u_serializer]

# Free met5 over the keep-out for the lanes and clk_out
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "met5"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# Add digital supply pins on the bottom edge
# Give each met4 strap that reaches the bottom edge a pin there.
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

# Run the analog supply straight down to its own pins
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
