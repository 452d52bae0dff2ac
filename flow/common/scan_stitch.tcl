# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Count the level's own chains
# A scan input that nothing reads yet starts one of this level's chains. At the
# top, the other scan inputs already lead into the partitions.
set chain_count 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]] && [llength [[$bterm getNet] getITerms]] == 0} {
        incr chain_count
    }
}
puts "scan: stitching $chain_count chains by location"

# Trace a clock pin to its port
# Follow a cell with a CLK pin through that pin alone, and any other cell through
# each input in turn. The test clock is passed over, so that a clock mux leads to
# its functional clock. At the top, clk starts at the serializer.
proc clock_root {iterm {depth 0}} {
    if {$depth > 16} {
        return ""
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {clk ring_clk}} {
            return [$bterm getName]
        }
    }
    set driver ""
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
        }
    }
    if {$driver eq ""} {
        return ""
    }
    if {[[$driver getMaster] getName] eq "eoc_serializer"} {
        return clk
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL"} {
        return [clock_root $clock_pin [expr {$depth + 1}]]
    }
    foreach input [$driver getITerms] {
        if {![$input isInputSignal]} {
            continue
        }
        set root [clock_root $input [expr {$depth + 1}]]
        if {$root ne ""} {
            return $root
        }
    }
    return ""
}

# Get a flop's output net
proc output_net {inst} {
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] "scan_[$inst getName]"]
        $output connect $net
    }
    return [$output getNet]
}

# Detect a synchronizer's first stage
# Its data comes from a port, a tie or a flop of another clock.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {$master eq "sky130_fd_sc_hd__conb_1"} {
            return 1
        }
        if {[string match sky130_fd_sc_hd__sdf* $master] && [clock_root [$driver findITerm CLK]] ne [clock_root [$inst findITerm CLK]]} {
            return 1
        }
    }
    return 0
}

# Order flops along 20 um stripes
proc serpentine {insts} {
    set stripe [ord::microns_to_dbu 20]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {$x / $stripe}]
        set height [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $height $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Keep a synchronizer's first stage off the chain's end
proc settle_end {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $chain $index]
        if {![first_stage $inst]} {
            return [concat [lreplace $chain $index $index] [list $inst]]
        }
    }
    return $chain
}

# Place a port buffer
proc port_buffer {name input output location} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Group the scan flops by clock
set main {}
set ring {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq "ring_clk"} {
        lappend ring $inst
    } elseif {$root ne "clk"} {
        error "scan: [$inst getName] has no clock port behind it"
    } else {
        lappend main $inst
    }
}
puts "scan: [llength $main] clk flops, [llength $ring] ring_clk flops"

# Split one serpentine into equal parts
# Each chain but the last takes its share of all flops from the left, and the
# last chain the other clk flops with the ring flops at its end. The parts are
# equal because every pattern shifts for the longest chain.
set ordered [serpentine $main]
set share [expr {([llength $main] + [llength $ring] + $chain_count - 1) / $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
    set end [expr {min($start + $share, [llength $main])}]
    lappend chains [settle_end [lrange $ordered $start [expr {$end - 1}]]]
    set start $end
}
lappend chains [settle_end [concat [lrange $ordered $start end] [serpentine $ring]]]

# Choose where lockup latches stand
# A latch at the launching flop shares that flop's clock leaf. At the capturing
# flop its clock pin can lie far from its leaf, which the released depth-2
# partition keeps.
set lockup_at [expr {[info exists ::env(SCAN_LOCKUP_AT)] ? $::env(SCAN_LOCKUP_AT) : "capture"}]
if {$lockup_at ni {launch capture}} {
    error "scan: SCAN_LOCKUP_AT must be launch or capture, not $lockup_at"
}
puts "scan: lockup latches at the $lockup_at flop"

# Stitch each chain
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]

    # Connect the input port
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set pin [[lindex [$scan_in getBPins] 0] getBBox]
    set start [odb::dbNet_create $block "scan_chain${chain}_start"]
    port_buffer "scan_in_buffer_$chain" [$scan_in getNet] $start [list [$pin xMin] [$core yMin]]
    set previous $start
    set previous_clock ""

    foreach inst $flops {
        set clock [clock_root [$inst findITerm CLK]]

        # Insert a lockup latch between clocks
        # Hold the bit in a latch open on the low phase, because in shift both
        # clock ports carry test_clk through separate trees.
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set latch [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__dlxtn_1] "scan_lockup_$chain"]
            set held [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm Q] connect $held
            $latch setLocation {*}[[expr {$lockup_at eq "launch" ? $previous_inst : $inst}] getLocation]
            $latch setPlacementStatus PLACED
            set previous $held
            incr lockups
        }

        # Chain the flop
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
        set previous_inst $inst
        set previous_clock $clock
    }

    # Replace the output tie with the last flop
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[[$driver getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
            odb::dbInst_destroy $driver
        }
    }
    set pin [[lindex [$scan_out getBPins] 0] getBBox]
    port_buffer "scan_out_buffer_$chain" $previous $port_net [list [$pin xMin] [$core yMin]]
    puts "scan: chain $chain has [llength $flops] flops, ends at [$previous_inst getName]"
}
puts "scan: $lockups lockup latches"

# Connect the new buffers' supplies
global_connect
