# Colgroup clock trunk

# Keep the tie cell padding
source $::env(PROJECT_ROOT)/flow/common/padding.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]

# Place a clock buffer between two nets
proc add_clock_buffer {master name x y input output} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $output setSigType CLOCK
}

# Add the nets that clock gates drive, gates behind gates too
proc add_gated_nets {net} {
    upvar 1 tree_nets tree_nets
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match *lclkp* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated eq "NULL" || [$gated getName] in $tree_nets} continue
        lappend tree_nets [$gated getName]
        add_gated_nets $gated
    }
}

# Measure the strip
set left [$core xMin]
set width [expr {[$core xMax] - $left}]
set trunk_y [expr {([$core yMin] + [$core yMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tap_count 12
set band_width [expr {$width / double($tap_count)}]
set group_count 4
set taps_per_group [expr {$tap_count / $group_count}]

# Take the main clock's sinks off its port net
set port_net [[$block findBTerm clk] getNet]
set pin_box [[$block findBTerm clk] getBBox]
set sinks [$port_net getITerms]
foreach iterm $sinks {
    $iterm disconnect
}
puts "cts: [llength $sinks] sinks taken off [$port_net getName]"

# Move each clock gate to the middle of its registers
foreach iterm $sinks {
    set gate [$iterm getInst]
    if {![string match *lclkp* [[$gate getMaster] getName]]} continue
    set output [$gate findITerm GCLK]
    set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
    set x_sum 0
    set y_sum 0
    foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
    }
    $gate setLocation [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}]
}

# Place a root per half
set half_nets {}
foreach half {0 1} {
    set net [odb::dbNet_create $block clk_trunk_$half]
    set x [expr {[$pin_box xMin] + ($half ? 1 : -1) * [ord::microns_to_dbu 5]}]
    add_clock_buffer $trunk_master clk_trunk_root_$half $x [expr {[$core yMin] + $row_height}] $port_net $net
    lappend half_nets $net
}

# Place a group buffer per quarter
set group_nets {}
for {set group 0} {$group < $group_count} {incr group} {
    set net [odb::dbNet_create $block clk_group_$group]
    set x [expr {$left + ($group + 0.5) * $taps_per_group * $band_width}]
    set half_net [lindex $half_nets [expr {$group * 2 / $group_count}]]
    add_clock_buffer $trunk_master clk_group_buffer_$group $x [expr {$trunk_y + $row_height}] $half_net $net
    lappend group_nets $net
}

# Place a tap per band
set tap_nets {}
for {set tap 0} {$tap < $tap_count} {incr tap} {
    set net [odb::dbNet_create $block clk_tap_$tap]
    set x [expr {$left + ($tap + 0.5) * $band_width}]
    set group_net [lindex $group_nets [expr {$tap / $taps_per_group}]]
    add_clock_buffer $trunk_master clk_tap_buffer_$tap $x $trunk_y $group_net $net
    lappend tap_nets $net
}

# Hang the clock gates on the taps
# Hang a gate of more than 100 registers on its quarter's group buffer instead,
# because it gets three levels of tree below it, one more than the others.
set large_gate 100
set free_sinks [lrepeat $group_count {}]
foreach iterm $sinks {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set tap [expr {min($tap_count - 1, max(0, int(($x - $left) / $band_width)))}]
    set group [expr {$tap / $taps_per_group}]
    if {![string match *lclkp* [[$inst getMaster] getName]]} {
        lset free_sinks $group [concat [lindex $free_sinks $group] [list $iterm]]
    } elseif {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > $large_gate} {
        $iterm connect [lindex $group_nets $group]
    } else {
        $iterm connect [lindex $tap_nets $tap]
    }
}

# Drive free registers through two buffers
# Each quarter's pair stands for a tap and a clock gate, so that the free
# registers meet the gated ones at the mean.
set free_nets {}
for {set group 0} {$group < $group_count} {incr group} {
    if {![llength [lindex $free_sinks $group]]} continue
    set x [expr {$left + ($group + 0.5) * $taps_per_group * $band_width}]
    set middle_net [odb::dbNet_create $block clk_delay_$group]
    set free_net [odb::dbNet_create $block clk_free_$group]
    add_clock_buffer $delay_master clk_delay_buffer_${group}_0 $x [expr {$trunk_y - $row_height}] [lindex $group_nets $group] $middle_net
    add_clock_buffer $delay_master clk_delay_buffer_${group}_1 $x [expr {$trunk_y - 2 * $row_height}] $middle_net $free_net
    foreach iterm [lindex $free_sinks $group] {
        $iterm connect $free_net
    }
    lappend free_nets $free_net
}

# Drop the taps that drive nothing
foreach net $tap_nets {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads == 0} {
        odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
        continue
    }
    puts "cts: [$net getName] drives $loads clock gates"
}

# Connect the new buffers' supplies
global_connect

# List the nets that the tree builder serves
# Start the tree builder at the gates' outputs and the free registers' buffers,
# because the taps drive their clock gates directly.
set tree_nets {}
foreach net $free_nets {
    lappend tree_nets [$net getName]
}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[string match *lclkp* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        lappend tree_nets [$gated getName]
        add_gated_nets $gated
    }
}
set ring_net [[$block findBTerm ring_clk] getNet]
lappend tree_nets [$ring_net getName]
add_gated_nets $ring_net
puts "cts: the tree builder serves [llength $tree_nets] nets"

# Build below the taps only
# Pass -clk_nets to the stock step, which reads CTS_ARGS after this hook, because
# without it the trunk would be buffered again. A gated net left off the list
# gets no tree. Apply no non-default rule, because repair after global routing
# stopped on one of its nets (GRT-0183, heap underflow).
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none -clk_nets [join $tree_nets]]
