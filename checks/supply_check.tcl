# Supplies and macros of a placed level

set database $::env(CHECK_DATABASE)
puts "supply check: $database"
read_db $database
set block [ord::get_db_block]
set failures 0

# Check every supply pin
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            if {[[$inst getMaster] getName] eq "eoc_serializer"} {
                continue
            }
            if {$failures < 20} {
                puts "FAIL  [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
            incr failures
        }
    }
}

# Check each digital grid
# Set CHECK_GRID only once cells sit on their rows.
set nets {}
if {[info exists ::env(CHECK_GRID)] && $::env(CHECK_GRID)} {
    set nets {VPWR VGND}
}
foreach net $nets {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL  $net grid: $message"
        incr failures
    } else {
        puts "pass  $net grid is connected"
    }
}

# Check macro placement
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        puts "FAIL  macro [$inst getName] is not fixed"
        incr failures
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "FAIL  macro [$inst getName] lies outside the die"
        incr failures
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "FAIL  macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
            incr failures
        }
    }
}
puts "info  [llength $macros] macros"

# Report the verdict
if {$failures > 0} {
    puts "SUPPLY CHECK FAIL: $failures failed"
    exit 1
}
puts "SUPPLY CHECK PASS"
