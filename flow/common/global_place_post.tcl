# After global placement

# Place the SRAM read capture registers under their data pins
# Each one takes its SRAM output half a cycle after the falling edge, and global
# placement left some 300 um from the pin, one in a channel between two SRAMs
# where no spare cluster can reach it.
set block [ord::get_db_block]
set captured 0
foreach sram [$block getInsts] {
    if {![string match sky130_sram_* [[$sram getMaster] getName]]} {
        continue
    }
    set bottom [[$sram getBBox] yMin]
    foreach iterm [$sram getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set x [[$iterm getBBox] xCenter]
        foreach load [[$iterm getNet] getITerms] {
            set register [$load getInst]
            if {![$load isInputSignal] || ![string match *__s*df* [[$register getMaster] getName]]} {
                continue
            }
            set height [[$register getMaster] getHeight]
            $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] [expr {$bottom - 3 * $height}]
            incr captured
        }
    }
}
if {$captured} {
    puts "place: $captured SRAM capture registers under their data pins"
}

# Stitch the scan chains, then add the spares off the chains
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl
source $::env(PROJECT_ROOT)/flow/common/spare_cells.tcl
