# Flat timing of one mode and corner

set root [file normalize [file join [file dirname [info script]] ..]]
set failures {}
set development 0
set mode ?
set corner ?

# Record failures, steps and results
proc fail {text} {
    lappend ::failures $text
    puts "FAIL  $text"
}

set started [clock seconds]

proc step {text} {
    puts "flat: $text ([expr {[clock seconds] - $::started}] s)"
}

proc result {name value} {
    puts "RESULT $name $value"
}

proc finish {} {
    if {[llength $::failures]} {
        puts "FLAT FAIL $::mode $::corner: [llength $::failures] failed"
        exit 1
    }
    if {$::development} {
        puts "FLAT UNCHECKED $::mode $::corner: not extracted, so no verdict"
        exit 3
    }
    puts "FLAT PASS $::mode $::corner"
    exit 0
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
        finish
    }
    return $::env($name)
}

proc need_file {path what} {
    if {![file isfile $path]} {
        fail "$what $path is missing"
        finish
    }
    return $path
}

# Read the settings
set top_netlist [setting FLAT_TOP_NETLIST]
set partition_netlist [setting FLAT_PARTITION_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set partition_spef [setting FLAT_PARTITION_SPEF]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out [setting FLAT_OUT]
file mkdir $out
step "mode $mode, corner $corner, reports in $out"

# Choose the libraries of the corner
set cells_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib $root/build/quokka_eoc/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
if {[info exists ::env(FLAT_SRAM_LIB)]} {
    set sram_lib $::env(FLAT_SRAM_LIB)
}
if {$corner ni {ss_100C_1v60 ff_n40C_1v95}} {
    fail "corner $corner is not ss_100C_1v60 or ff_n40C_1v95"
    finish
}
set libraries [list \
    [need_file $cells_dir/sky130_fd_sc_hd__$corner.lib "cell library"] \
    [need_file $sram_lib "SRAM library"] \
    [need_file $root/views/eoc_serializer/eoc_serializer_$corner.lib "serializer library"]]
need_file $top_netlist "top netlist"
need_file $partition_netlist "partition netlist"
need_file $root/constraints/quokka_eoc/$mode.sdc "constraints of mode"
foreach spef [list $top_spef $partition_spef] {
    if {$spef eq "-"} {
        set development 1
    } else {
        need_file $spef "parasitics"
    }
}

# Read libraries and both netlists
foreach library $libraries {
    step "reading $library"
    read_liberty $library
}
step "reading $partition_netlist and $top_netlist"
read_verilog $partition_netlist
read_verilog $top_netlist

# Link with no black box
# A cell that no library or netlist defines stops the link here.
sta::redirect_string_begin
set broken [catch {link_design -no_black_boxes quokka_eoc} message]
set linking [string trim [sta::redirect_string_end]]
if {$linking ne ""} {
    puts $linking
}
if {$broken || [catch {get_cells -quiet *}]} {
    fail "link: quokka_eoc is not linked: [lindex [split "$message\n$linking" "\n"] end]"
    finish
}

# Check the partitions and the leaf cells
set partitions {}
for {set index 0} {$index < 4} {incr index} {
    set instance [get_cells -quiet u_colgroup_$index]
    if {$instance eq ""} {
        fail "u_colgroup_$index is missing"
    } elseif {[get_property $instance ref_name] ne "colgroup" || ![get_property $instance is_hierarchical]} {
        fail "u_colgroup_$index is not linked to the partition netlist (cell [get_property $instance ref_name])"
    } else {
        lappend partitions u_colgroup_$index
    }
}
set leaves 0
set inside {}
set unlinked {}
foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} continue
    incr leaves
    set name [get_full_name $instance]
    if {[regexp {^(u_colgroup_\d)/} $name -> partition]} {
        dict incr inside $partition
    }
    if {[get_property $instance liberty_cell] eq ""} {
        lappend unlinked $name
    }
}
result leaf_instances $leaves
foreach partition $partitions {
    set count [expr {[dict exists $inside $partition] ? [dict get $inside $partition] : 0}]
    result leaf_instances_$partition $count
    if {!$count} {
        fail "$partition holds no cell: the partition netlist is a stub"
    }
}
result unlinked_instances [llength $unlinked]
if {[llength $unlinked]} {
    fail "[llength $unlinked] instances have no library cell: [lrange $unlinked 0 4]"
}
set srams [get_cells -hierarchical -quiet -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]
if {[llength $srams] != 6} {
    fail "[llength $srams] SRAM instances found, 6 expected"
}
if {[get_cells -quiet u_serializer] eq ""} {
    fail "u_serializer is missing"
}
step "$leaves leaf instances, partitions [join $partitions {, }]"
if {[llength $failures]} {
    finish
}

# Read parasitics
# Names in the SPEF hold slashes of the flattened modules, so the file gives its
# own divider. The timer keeps '/', so that those names match the netlist's.
proc read_parasitics {} {
    if {$::top_spef ne "-"} {
        read_spef $::top_spef
    }
    if {$::partition_spef ne "-"} {
        foreach instance $::partitions {
            read_spef -path $instance $::partition_spef
        }
    }
}
step "reading parasitics"
read_parasitics

# Read the mode's constraints
# The SDC propagates clocks and takes port budgets from the built tree.
set ::clock_tree_built 1
step "reading constraints/quokka_eoc/$mode.sdc"
set here [pwd]
cd $root
if {[catch {source constraints/quokka_eoc/$mode.sdc} message]} {
    cd $here
    fail "constraints: $message"
    finish
}
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Derate the SRAMs
# Derate every instance by 10% each way at both corners, because the SRAM's only
# view is typical.
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Read parasitics again
# The SDC's arrival queries fixed each net's reduced model before its loads were final.
step "reading parasitics again after the constraints"
read_parasitics

# Check annotation
# Unconnected tie outputs drive no net, so they need no parasitics.
proc loaded {pin} {
    set found 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
            set found 1
        }
    }
    $pins finish
    return $found
}
if {$development} {
    set bare {}
    foreach {level spef} [list top $top_spef partition $partition_spef] {
        if {$spef eq "-"} {
            lappend bare $level
        }
    }
    step "NOT EXTRACTED: no parasitics for the [join $bare { and }], so no verdict"
    result unannotated_nets "not_extracted"
} else {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set missing {}
    set found 0
    foreach line [split $annotation "\n"] {
        set line [string trim $line]
        if {[regexp {^Found (\d+) } $line -> count]} {
            incr found
            continue
        }
        if {$line eq ""} continue
        set pin [get_pins -quiet $line]
        if {$pin eq ""} {
            lappend missing $line
            continue
        }
        if {[loaded $pin]} {
            lappend missing $line
        }
    }
    if {!$found} {
        fail "report_parasitic_annotation gave no count"
    }
    result unannotated_nets [llength $missing]
    if {[llength $missing]} {
        fail "[llength $missing] loaded nets are not annotated: [lrange $missing 0 4]"
    }
}

# Report the worst slack
step "timing"
proc worst {side} {
    set slack [worst_slack $side]
    if {abs($slack) > 1e6} {
        return ""
    }
    return [format %.3f $slack]
}
foreach {side check} {-max setup -min hold} {
    set slack [worst $side]
    if {$slack eq ""} {
        fail "no $check path was timed"
        continue
    }
    result ${check}_slack_ns $slack
    result ${check}_tns_ns [format %.3f [total_negative_slack $side]]
    if {$slack < 0} {
        fail "$check slack $slack ns"
    }
}
step "worst paths"
report_checks -path_delay max -group_path_count 20 -format end > $out/setup_end.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/hold_end.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $out/hold.rpt

# Report paths across the partition boundaries
# Path groups through each partition's pins sort every path in one search.
proc boundary {group side} {
    set ends [find_timing_paths -path_group $group -path_delay $side]
    if {![llength $ends]} {
        return none
    }
    set end [lindex $ends 0]
    return [format "%.3f %s -> %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
set groups {}
foreach instance $partitions {
    foreach {way direction} {in input out output} {
        group_path -name ${instance}_$way -through [get_pins $instance/* -filter "direction == $direction"]
        lappend groups ${instance}_$way
    }
}
step "paths across the partition boundaries"
foreach group $groups {
    foreach {side check} {max setup min hold} {
        result crossing_${check}_$group [boundary $group $side]
    }
}
report_checks -path_group $groups -path_delay max -fields {slew capacitance fanout} -digits 3 > $out/crossings_setup.rpt
report_checks -path_group $groups -path_delay min -fields {slew capacitance fanout} -digits 3 > $out/crossings_hold.rpt

# Measure partition port delays
# A delay counts from the mean clock arrival at the registers that the ports
# reach, as the partition's budgets do, so the two compare directly.
proc mean_arrival {clock_pins} {
    set sum 0.0
    set count 0
    foreach pin $clock_pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$count ? $sum / $count : ""}]
}

# Find registers at the ports
# The worst path to each endpoint finds them.
proc register_clock_pins {pins property} {
    set clock_pins {}
    foreach end [find_timing_paths -through $pins -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
        set pin [get_property $end $property]
        if {$pin eq ""} continue
        regsub {/[^/]+$} [get_full_name $pin] /CLK name
        set clock_pin [get_pins -quiet $name]
        if {$clock_pin ne ""} {
            lappend clock_pins $clock_pin
        }
    }
    return [lsort -unique $clock_pins]
}

# Find port nets' leaf pins
# A partition's own pins are hierarchical and carry no arrival.
proc leaf_pins {instance pins direction} {
    set leaves {}
    foreach pin $pins {
        set net [get_nets -quiet [get_full_name $pin]]
        foreach leaf [get_pins -quiet -of_objects $net] {
            if {[get_property $leaf direction] eq $direction && ![get_property $leaf is_hierarchical]
                && [string match $instance/* [get_full_name $leaf]]} {
                lappend leaves $leaf
            }
        }
    }
    return $leaves
}

# Collect pin times
proc pin_times {pins property} {
    set times {}
    foreach pin $pins {
        foreach edge {rise fall} {
            set time [get_property $pin ${property}_$edge]
            if {$time ne "" && abs($time) < 1e6} {
                lappend times $time
            }
        }
    }
    return $times
}

# Measure each interface's delays
# The test modes have no clk, so they get no period and no port delays.
set main_clock [get_clocks -quiet clk]
set period [expr {[llength $main_clock] ? [get_property [lindex $main_clock 0] period] : ""}]
set interfaces {
    column in {col_data col_valid}
    word_hold in {word_hold}
    bunch in {bunch_count bunch_locked}
    col_ready out {col_ready}
    word out {word_data word_valid word_first}
}
if {$mode eq "func" && $period ne ""} {
    step "external delays at the partitions' ports"
    set stream [open $out/port_delays.tsv w]
    puts $stream "partition\tinterface\tdirection\tpins\tregister_mean_ns\tmax_ns\tmin_ns"
    foreach instance $partitions {
        foreach {interface way patterns} $interfaces {
            set pins {}
            foreach pin [get_pins $instance/*] {
                regexp {^[^/]+/([^\[]+)} [get_full_name $pin] -> port
                if {$port in $patterns} {
                    lappend pins $pin
                }
            }
            if {$way eq "in"} {
                set mean [mean_arrival [register_clock_pins $pins endpoint_clock_pin]]
                set leaves [leaf_pins $instance $pins input]
                set high [pin_times $leaves arrival_max]
                set low [pin_times $leaves arrival_min]
                if {$mean eq "" || ![llength $high] || ![llength $low]} {
                    fail "no timed register behind $instance $interface"
                    continue
                }
                set late [expr {[tcl::mathfunc::max {*}$high] - $mean}]
                set early [expr {[tcl::mathfunc::min {*}$low] - $mean}]
            } else {
                set mean [mean_arrival [register_clock_pins $pins startpoint]]
                set late_required {}
                set early_required {}
                foreach pin [leaf_pins $instance $pins output] {
                    foreach edge {rise fall} {
                        set arrival [get_property $pin arrival_max_$edge]
                        set slack [get_property $pin slack_max_$edge]
                        if {$arrival ne "" && $slack ne "" && abs($slack) < 1e6} {
                            lappend late_required [expr {$arrival + $slack}]
                        }
                        set arrival [get_property $pin arrival_min_$edge]
                        set slack [get_property $pin slack_min_$edge]
                        if {$arrival ne "" && $slack ne "" && abs($slack) < 1e6} {
                            lappend early_required [expr {$arrival - $slack}]
                        }
                    }
                }
                if {$mean eq "" || ![llength $late_required] || ![llength $early_required]} {
                    fail "no timed register ahead of $instance $interface"
                    continue
                }
                # The output delay that the top leaves is the next edge at the
                # registers' mean arrival, less the latest required time.
                set late [expr {$period + $mean - [tcl::mathfunc::min {*}$late_required]}]
                set early [expr {$mean - [tcl::mathfunc::max {*}$early_required]}]
            }
            puts $stream [format "%s\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f" $instance $interface $way \
                [llength $pins] $mean $late $early]
            result port_delay_${instance}_$interface [format "%.3f %.3f" $late $early]
        }
    }
    close $stream
}

# Measure the main clock insertion
# Latency runs from the clock's source to each flop's active edge, early and late.
proc active_edge {vertex} {
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    return $active
}

# Find a flop's latency
proc latency {vertex edge side clock} {
    set found ""
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
        if {$name ne [get_name $clock]} continue
        set edge_time [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]
        set time [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
        set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
    }
    $paths finish
    return $found
}

# Collect each flop's latency
# The 5.5 ns limit is set in Quokka-EOC floorplan, section Insertion budget.
set insertion_limit 5.5
set clock [lindex [get_clocks -quiet clk] 0]
if {$clock eq ""} {
    set clock [lindex [get_clocks -quiet test_clk] 0]
}
if {$clock eq ""} {
    fail "neither clk nor test_clk is defined"
    finish
}
set clock_name [get_name $clock]
step "latency of $clock_name at each flop"
set stream [open $out/latency_$clock_name.tsv w]
puts $stream "pin\tearly_ns\tlate_ns"
set early {}
set late {}
set late_top {}
set late_partition {}
set late_macro {}
set unclocked {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    if {$edge eq ""} continue
    set low [latency $vertex $edge min $clock]
    set high [latency $vertex $edge max $clock]
    set name [get_full_name $pin]
    if {$low eq "" || $high eq ""} {
        lappend unclocked $name
        continue
    }
    puts $stream [format "%s\t%.4f\t%.4f" $name $low $high]

    # Keep the SRAMs out of the flops
    # Their timing checks make them registers to the timer, but the insertion
    # limit is for flops, so they are listed on their own.
    if {![string match sky130_fd_sc_hd__* [get_property [$pin instance] ref_name]]} {
        lappend late_macro [list $high $name]
        continue
    }
    lappend early $low
    lappend late [list $high $name]
    if {[string match u_colgroup_* $name]} {
        lappend late_partition $high
    } else {
        lappend late_top $high
    }
}
close $stream

# Check flops and insertion
# A clock gate that case analysis holds off stops its flops in the ring and
# shift modes, but in the functional mode every flop must see the clock.
result ${clock_name}_stopped_flops [llength $unclocked]
if {[llength $unclocked] && $mode eq "func"} {
    fail "[llength $unclocked] flops of $clock_name have no propagated arrival: [lrange $unclocked 0 4]"
}
if {![llength $late]} {
    fail "$clock_name reaches no flop"
    finish
}
set late [lsort -real -index 0 $late]
set highest [lindex $late end 0]
set lowest [lindex $late 0 0]
result ${clock_name}_flops [llength $late]
result ${clock_name}_latency_min_ns [format %.3f [tcl::mathfunc::min {*}$early]]
result ${clock_name}_latency_max_ns [format "%.3f %s" $highest [lindex $late end 1]]
foreach {level values} [list top $late_top partition $late_partition] {
    if {[llength $values]} {
        result ${clock_name}_latency_max_${level}_ns [format %.3f [tcl::mathfunc::max {*}$values]]
    }
}
result ${clock_name}_skew_ns [format %.3f [expr {$highest - $lowest}]]
if {[llength $late_macro]} {
    set late_macro [lsort -real -index 0 $late_macro]
    result ${clock_name}_latency_max_macro_ns [format "%.3f %s" {*}[lindex $late_macro end]]
}
if {$clock_name eq "clk" && $highest > $insertion_limit} {
    fail "clk insertion [format %.3f $highest] ns at [lindex $late end 1], over $insertion_limit ns"
}

# Report the verdict
finish
