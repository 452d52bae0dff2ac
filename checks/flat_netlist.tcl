# Netlist of a database for flat timing

set database $::env(FLAT_DATABASE)
set netlist $::env(FLAT_NETLIST)
puts "netlist: $database to $netlist"
read_db $database
set block [ord::get_db_block]

# Leave out cells with no signal pin
# These are taps, fillers and decaps, which no library times and a final netlist omits too.
set physical {}
set used {}
foreach instance [$block getInsts] {
    dict incr used [$instance getMaster]
}
dict for {master count} $used {
    set signals 0
    foreach pin [$master getMTerms] {
        incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
        lappend physical [$master getName]
        puts "netlist: left out $count [$master getName]"
    }
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist

# Write placement estimates
# Use this only to try the reading of parasitics before a level is routed. The
# PROGRAM line names the estimate, so that flat timing cannot pass on it.
if {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) ne ""} {
    set estimate $::env(FLAT_ESTIMATE)
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    file mkdir [file dirname $estimate]
    estimate_parasitics -placement -spef_file $estimate.raw
    set input [open $estimate.raw]
    set output [open $estimate w]
    while {[gets $input line] >= 0} {
        if {[string match {\*PROGRAM *} $line]} {
            set line {*PROGRAM "estimate_parasitics -placement"}
        } elseif {$line eq {*DIVIDER /}} {
            set line {*DIVIDER |}
        }
        puts $output $line
    }
    close $input
    close $output
    file delete $estimate.raw
    puts "netlist: placement estimate in $estimate"
}
