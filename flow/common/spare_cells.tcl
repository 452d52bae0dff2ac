# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set radius [ord::microns_to_dbu $::env(SPARE_RADIUS_UM)]
set cluster_masters {nand2_1 nand2_1 nor2_1 inv_2 mux2_1 xor2_1 a21oi_1 o21ai_1 buf_2 dfrtp_1 dfrtp_1}

# Collect the level's registers and cells
set registers {}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match sky130_fd_sc_hd__*df* [$master getName]]} {
        lassign [$inst getLocation] x y
        lappend registers [list [$inst getName] [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
    }
}
set cluster_size [expr {[llength $cluster_masters] + 1}]
set target [expr {round($::env(SPARE_SHARE) * $cells / $cluster_size)}]
puts "spares: $cells cells, [llength $registers] registers, aiming at $target clusters of $cluster_size cells"

# Keep the anchors clear of macros and channels
# Registers within 25 um of an SRAM, 55 um of the serializer (its 40 um keep-out
# and 15 um more), or 15 um of a channel between partitions are not used as
# anchors, so that no cluster lands in a halo, the keep-out or a channel.
set clear_boxes {}
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$master getName] eq "colgroup"} {
        lappend partitions [list [$box xMin] [$box xMax] [$box yMin]]
        continue
    }
    set clearance [ord::microns_to_dbu [expr {[$master getName] eq "eoc_serializer" ? 55 : 25}]]
    lappend clear_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
set partitions [lsort -integer -index 0 $partitions]

# Take registers left over a macro at the macro's nearest edge
# Global placement can leave a crowded unit's registers over a macro, and
# legalization moves them out to its edge. A cluster then needs to be in reach
# of that edge, not of a point inside the macro.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set moved_registers 0
set placed_registers {}
foreach register $registers {
    lassign $register name x y
    foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set edges [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
            lassign [lindex [lsort -real -index 0 $edges] 0] - x y
            incr moved_registers
            break
        }
    }
    lappend placed_registers [list $name $x $y]
}
set registers $placed_registers
puts "spares: $moved_registers registers over a macro taken at its nearest edge"
set margin [ord::microns_to_dbu 15]
for {set index 1} {$index < [llength $partitions]} {incr index} {
    lassign [lindex $partitions [expr {$index - 1}]] left_start left_edge left_bottom
    lassign [lindex $partitions $index] right_edge right_end right_bottom
    lappend clear_boxes [list [expr {$left_edge - $margin}] [expr {min($left_bottom, $right_bottom) - $margin}] \
        [expr {$right_edge + $margin}] [[$block getDieArea] yMax]]
}
set blocked $clear_boxes
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Collect the anchors
# Anchors are the registers and the points of a 40 um grid over the core that
# lie clear of the boxes above.
proc clear_of {boxes x y} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            return 0
        }
    }
    return 1
}
set anchors {}
foreach register $registers {
    if {[clear_of $clear_boxes {*}[lrange $register 1 2]]} {
        lappend anchors $register
    }
}
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu 40]
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        if {[clear_of $blocked $x $y]} {
            lappend anchors [list grid $x $y]
        }
    }
}

# Add anchors down the middle of the channels between macros
# The grid rarely meets the narrow clear strip of a 60 um channel, and a unit
# that fills a channel would then have no anchor within reach.
foreach left_box $macro_boxes {
    foreach right_box $macro_boxes {
        lassign $left_box - left_bottom left_edge left_top
        lassign $right_box right_edge right_bottom - right_top
        set bottom [expr {max($left_bottom, $right_bottom)}]
        set top [expr {min($left_top, $right_top)}]
        if {$right_edge <= $left_edge || $right_edge - $left_edge > [ord::microns_to_dbu 100] || $top <= $bottom} {
            continue
        }
        set x [expr {($left_edge + $right_edge) / 2}]
        for {set y [expr {$bottom + $pitch / 2}]} {$y < $top} {incr y $pitch} {
            if {[clear_of $blocked $x $y]} {
                lappend anchors [list grid $x $y]
            }
        }
    }
}

# Snap a point to the nearest anchor register
proc nearest_anchor {anchors x y} {
    set best ""
    set best_distance inf
    foreach anchor $anchors {
        set distance [expr {hypot([lindex $anchor 1] - $x, [lindex $anchor 2] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [lrange $anchor 1 2]
        }
    }
    return $best
}

# Average a list of points
proc mean_point {points} {
    set x_sum 0.0
    set y_sum 0.0
    foreach point $points {
        set x_sum [expr {$x_sum + [lindex $point 0]}]
        set y_sum [expr {$y_sum + [lindex $point 1]}]
    }
    return [list [expr {$x_sum / [llength $points]}] [expr {$y_sum / [llength $points]}]]
}

# Assign each register to its nearest centre
proc assign {registers centres} {
    set members [lrepeat [llength $centres] {}]
    set farthest {}
    set farthest_distance -1
    set farthest_name ""
    foreach register $registers {
        lassign $register name x y
        set best 0
        set best_distance inf
        set index 0
        foreach centre $centres {
            set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        lset members $best [concat [lindex $members $best] [list [list $x $y]]]
        if {$best_distance > $farthest_distance} {
            set farthest_distance $best_distance
            set farthest [list $x $y]
            set farthest_name $name
        }
    }
    return [list $members $farthest $farthest_distance $farthest_name]
}

# Seed a cluster beside each named unit
# A unit is the text that its pattern matches in a register's name, or the
# pattern's first group where it has one.
set fixed {}
foreach pattern $::env(SPARE_UNITS) {
    set sums [dict create]
    foreach register $registers {
        lassign $register name x y
        if {[regexp -- $pattern [string map {\\ {}} $name] match group]} {
            dict lappend sums [expr {$group ne "" ? $group : $match}] [list $x $y]
        }
    }
    if {[dict size $sums] == 0} {
        error "spares: no register matches the unit pattern $pattern"
    }
    dict for {unit points} $sums {
        lappend fixed [nearest_anchor $anchors {*}[mean_point $points]]
        puts "spares: unit $unit ([llength $points] registers)"
    }
}

# Spread the other clusters over the registers
# Free centres start at the register farthest from every centre and move to the
# mean of their registers. A register still out of reach gets a centre of its
# own, with 15 um kept for the cluster's own spread and legalization.
set reach [expr {$radius - [ord::microns_to_dbu 15]}]
set free {}
while {[llength $fixed] + [llength $free] < $target} {
    lassign [assign $registers [concat $fixed $free]] - farthest
    lappend free [nearest_anchor $anchors {*}$farthest]
}
for {set round 0} {$round < 30} {incr round} {
    for {set step 0} {$step < 8} {incr step} {
        set members [lindex [assign $registers [concat $fixed $free]] 0]
        set moved {}
        set index [llength $fixed]
        foreach centre $free {
            set points [lindex $members $index]
            if {[llength $points]} {
                set centre [nearest_anchor $anchors {*}[mean_point $points]]
            }
            lappend moved $centre
            incr index
        }
        if {$moved eq $free} {
            break
        }
        set free $moved
    }
    lassign [assign $registers [concat $fixed $free]] - farthest farthest_distance
    if {$farthest_distance <= $reach} {
        break
    }
    lappend free [nearest_anchor $anchors {*}$farthest]
}

# Cover what the rounds left out of reach
# The moving centres can keep leaving a sparse corner, so here each register out
# of reach gets a centre at its nearest anchor that no longer moves.
while 1 {
    lassign [assign $registers [concat $fixed $free]] - farthest farthest_distance farthest_name
    if {$farthest_distance <= $reach} {
        break
    }
    set anchor [nearest_anchor $anchors {*}$farthest]
    set gap [expr {hypot([lindex $anchor 0] - [lindex $farthest 0], [lindex $anchor 1] - [lindex $farthest 1])}]
    if {$gap > $reach} {
        error "spares: $farthest_name at [lmap value $farthest {ord::dbu_to_microns [expr {round($value)}]}] um has no anchor within reach"
    }
    lappend free $anchor
}
set centres [concat $fixed $free]
puts "spares: [llength $centres] clusters, farthest register [format %.1f [ord::dbu_to_microns [expr {round($farthest_distance)}]]] um from a centre"

# Build each cluster
# Every input is tied by the cluster's own tie cell, alternately high and low to
# halve each tie net, and every output is left open. The flops are held in reset
# with their clock pins tied low, because a dont_touch flop stops the tree
# builder. An ECO that needs one connects its clock to the nearest leaf.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set cluster 0
foreach centre $centres {
    lassign $centre x y
    set prefix "spare_${cluster}"
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] "${prefix}_tie"]
    set low [odb::dbNet_create $block "${prefix}_low"]
    set high [odb::dbNet_create $block "${prefix}_high"]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    $tie setLocation [expr {round($x)}] [expr {round($y)}]
    $tie setPlacementStatus PLACED
    set left [lrepeat 4 [expr {round($x)}]]
    set right [lrepeat 4 [expr {round($x) + [[$tie getMaster] getWidth]}]]
    set index 0
    foreach name $cluster_masters {
        set master [$db findMaster sky130_fd_sc_hd__$name]
        set inst [odb::dbInst_create $block $master "${prefix}_${name}_${index}"]
        set tie_net [expr {[string match df* $name] || $index % 2 == 0 ? $low : $high}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                [$inst findITerm [$mterm getName]] connect $tie_net
            }
        }

        # Stack the cells in four rows round the centre
        set row [expr {$index % 4}]
        if {$index / 4 % 2} {
            set cell_x [lindex $right $row]
            lset right $row [expr {$cell_x + [$master getWidth]}]
        } else {
            set cell_x [expr {[lindex $left $row] - [$master getWidth]}]
            lset left $row $cell_x
        }
        $inst setLocation $cell_x [expr {round($y) + ($row - 2) * $row_height}]
        $inst setPlacementStatus PLACED
        incr index
    }
    incr cluster
}
puts "spares: placed $cluster clusters, [expr {$cluster * $cluster_size}] cells"

# Connect the supplies, then hold the spares
# Global connection skips a dont_touch cell, so it comes first.
global_connect
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match *dfrtp* $name]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
