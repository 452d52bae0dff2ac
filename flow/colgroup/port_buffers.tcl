# Port buffers at their pins

# Move port buffers to their pins
# Move a port buffer more than 20 um from its pin back to the pin, because the
# placer left some column-port buffers over 1 mm away and the long port nets broke
# the slew and capacitance limits at the slow corner. repair_design then buffers
# the long net on the buffer's other side.
set block [ord::get_db_block]
set core [$block getCoreArea]
set limit [ord::microns_to_dbu 20]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![[$inst getMaster] isCore] || [$inst isFixed]} {
        continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    lassign [$inst getLocation] old_x old_y
    if {abs($old_x - $x) + abs($old_y - $y) > $limit} {
        $inst setLocation $x $y
        incr moved
    }
}
puts "ports: moved $moved port buffers to their pins"

# Buffer the nets behind them again
estimate_parasitics -placement
repair_design_helper

# Repair setup on placed wires
source $::env(PROJECT_ROOT)/flow/common/place_repair.tcl
