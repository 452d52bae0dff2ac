# After the top's global placement

source $::env(PROJECT_ROOT)/flow/common/global_place_post.tcl

# Put the column ports' buffers into the band above the partitions
# The flow adds them ahead of global placement, whose soft blockages keep every
# cell out of the band, so the placer left them under the partitions, and each
# of their nets then had to cross a partition below met5. Each buffer goes
# under its port, halfway between the partitions' top edge and the core's, and
# the detailed placer, which takes no soft blockage into account, legalizes it.
set block [ord::get_db_block]
set partition_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "colgroup"} {
        set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
    }
}
if {$partition_top == 0} {
    error "place: no partition found for the column-port band"
}
set band_y [expr {($partition_top + [[$block getCoreArea] yMax]) / 2}]
set moved 0
foreach bterm [$block getBTerms] {
    if {![string match col_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set x [[$bterm getBBox] xCenter]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$band_y - [$master getHeight] / 2}]
        incr moved
    }
}
puts "place: $moved column-port buffers moved into the band above the partitions"
