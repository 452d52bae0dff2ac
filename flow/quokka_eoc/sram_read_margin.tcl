# SRAM read margin of the top

set started [clock seconds]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set expected_macros 6

# Check the inputs
foreach name {SRAM_MARGIN_LIBS SRAM_MARGIN_ODB SRAM_MARGIN_SPEF SRAM_MARGIN_SDC SRAM_MARGIN_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "sram margin: $name is not set"
  }
}
set inputs [concat $::env(SRAM_MARGIN_LIBS) [list $::env(SRAM_MARGIN_ODB) $::env(SRAM_MARGIN_SPEF) $::env(SRAM_MARGIN_SDC)]]
foreach file $inputs {
  if {![file isfile $file]} {
    error "sram margin: $file is missing"
  }
}
set limit 20.00
if {[info exists ::env(SRAM_MARGIN_LIMIT)]} {
  set limit $::env(SRAM_MARGIN_LIMIT)
}
set out $::env(SRAM_MARGIN_OUT)
file mkdir $out
file delete -force $out/report.txt

# Read the corner's views and the routed top
foreach liberty $::env(SRAM_MARGIN_LIBS) {
  read_liberty $liberty
}
read_db $::env(SRAM_MARGIN_ODB)

# Read the extracted parasitics
# Take the divider from the SPEF header, because the flat netlist keeps slashes
# inside its instance names and the extractor writes another divider for them.
set spef [open $::env(SRAM_MARGIN_SPEF)]
set divider ""
while {$divider eq "" && [gets $spef line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
  regexp {^\*DIVIDER\s+(\S)} $line -> divider
}
close $spef
if {$divider eq ""} {
  error "sram margin: no *DIVIDER in the header of $::env(SRAM_MARGIN_SPEF)"
}
sta::set_path_divider $divider
read_spef $::env(SRAM_MARGIN_SPEF)
sta::set_path_divider /
puts "sram margin: read [file tail $::env(SRAM_MARGIN_ODB)] and [file tail $::env(SRAM_MARGIN_SPEF)]"

# Time the functional mode on the built tree
set ::clock_tree_built 1
source $::env(SRAM_MARGIN_SDC)
set_operating_conditions -analysis_type on_chip_variation

# Read back the SRAM derate
write_sdc -no_timestamp -digits 6 $out/constraints.sdc
set sdc [open $out/constraints.sdc]
set written [read $sdc]
close $sdc
file delete $out/constraints.sdc
set pattern "set_timing_derate -cell_delay -late (\[0-9.\]+) \\\[get_lib_cells \\{\[^/ \]+/$sram_master\\}\\\]"
if {![regexp $pattern $written -> sdc_derate]} {
  error "sram margin: the constraints set no late cell derate on $sram_master"
}
set sram_cells [get_lib_cells */$sram_master]
puts [format "sram margin: late cell derate %.2f on the SRAMs" $sdc_derate]

# Find the SRAMs
set macros [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $sram_master"] {get_full_name $cell}]]
if {[llength $macros] != $expected_macros} {
  error "sram margin: [llength $macros] instances of $sram_master, expected $expected_macros"
}

# Give a load pin that a check or a port times
# An antenna diode loads the net but times nothing. Leave out the scan data
# pins, because scan_en is held low in functional mode.
proc timed {pin} {
  if {[$pin is_top_level_port]} {
    return 1
  }
  if {[get_property $pin lib_pin_name] eq "SCD"} {
    return 0
  }
  set inst [get_full_name [get_cells -of_objects $pin]]
  foreach edge [get_timing_edges -to $pin] {
    if {[get_full_name [get_cells -of_objects [get_property $edge from_pin]]] eq $inst} {
      return 1
    }
  }
  return 0
}

# Give the timed endpoints of a pin
proc timed_fanout {pin} {
  lmap end [get_fanout -from $pin -endpoints_only -flat] {expr {[timed $end] ? [get_full_name $end] : [continue]}}
}

# List the endpoints of every read port
# Port 1 carries every read in the RTL. Port 0 is taken along, so that a read
# through it would show up here too.
set read_pins {}
set pairs {}
set unused {}
foreach macro $macros {
  foreach port {dout0 dout1} {
    set pins [get_pins $macro/$port*]
    if {[llength $pins] != 32} {
      error "sram margin: $macro has [llength $pins] $port pins, expected 32"
    }
    foreach pin $pins {
      set start [get_full_name $pin]
      set ends [timed_fanout $pin]
      if {![llength $ends]} {
        if {$port eq "dout1"} {
          error "sram margin: $start reaches no timed endpoint"
        }
        dict incr unused $macro/$port
        continue
      }
      dict set read_pins $start $macro
      foreach end $ends {
        dict set pairs [list $start $end] 1
      }
    }
  }
}
puts "sram margin: [dict size $read_pins] read pins, [dict size $pairs] start and end pairs"

# Name the endpoint kind
proc kind {macro end} {
  set owner [string range $macro 0 [string last /u_sram/ $macro]-1]
  if {[regexp {^(.*)/read_data\[[0-9]+\]_reg/D$} $end -> end_owner] && $end_owner eq $owner} {
    return capture
  }
  if {[regexp {^u_merge_unit/g_engine\[[0-9]+\]\.u_head_engine/} $end]} {
    return header
  }
  return other
}

# Give a clock edge as name and direction
proc edge_name {clock mark} {
  return "$clock [expr {$mark eq "^" ? "rise" : "fall"}]"
}

# Find the worst path of every pair
# Search to the endpoints and keep the paths through a start pin. A search with
# -from or -through did not end in 15 minutes on this top as the session's
# first search, so none is used. The count per endpoint doubles until every
# endpoint gets fewer paths than asked for, so that each list is complete.
proc find_paths {starts pairs} {
  set endpoints [lsort -unique [lmap pair [dict keys $pairs] {lindex $pair 1}]]
  set fanin 1
  foreach end $endpoints {
    set fanin [expr {max($fanin, [llength [get_fanin -to [get_pins $end] -startpoints_only -flat]])}]
  }
  set per_end [expr {4 * $fanin}]
  while {1} {
    set ends [sta::find_timing_paths -path_delay max -to [get_pins $endpoints] \
      -endpoint_path_count $per_end -group_path_count [expr {$per_end * [llength $endpoints]}]]
    set counts {}
    foreach end $ends {
      dict incr counts [get_full_name [$end pin]]
    }
    if {[tcl::mathfunc::max 0 {*}[dict values $counts]] < $per_end} {
      break
    }
    set per_end [expr {2 * $per_end}]
    if {$per_end > 4096} {
      error "sram margin: more than 4096 paths to one endpoint"
    }
  }
  # Copy the path ends first, because a later search frees them.
  set found {}
  foreach end $ends {
    if {[$end is_unconstrained]} {
      continue
    }
    set start ""
    set drivers {}
    foreach point [get_property $end points] {
      set point_pin [get_full_name [get_property $point pin]]
      if {$start eq "" && [dict exists $starts $point_pin]} {
        set start $point_pin
      }
      if {[sta::pin_direction [get_property $point pin]] eq "output"} {
        lappend drivers $point_pin
      }
    }
    set pair [list $start [get_full_name [$end pin]]]
    if {![dict exists $pairs $pair]} {
      continue
    }
    set slack [expr {[$end slack] * 1e9}]
    if {[dict exists $found $pair] && [dict get $found $pair slack] <= $slack} {
      continue
    }
    set path [$end path]
    if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] -> launch_clock launch_mark]} {
      error "sram margin: unparsed path tag '[$path tag]'"
    }
    set target [$end target_clk_edge]
    set start_path [$path start_path]
    dict set found $pair [dict create slack $slack drivers $drivers \
      start_pin [get_full_name [$start_path pin]] start_edge [expr {[$start_path edge] eq "^" ? "rise" : "fall"}] \
      launch [edge_name $launch_clock $launch_mark] capture [edge_name [get_name [$target clock]] [$target transition]]]
  }
  return $found
}

# Check that every pair has a constrained path
proc check_paths {what starts pairs found} {
  set missing [lmap pair [dict keys $pairs] {expr {[dict exists $found $pair] ? [continue] : [join $pair " to "]}}]
  if {[llength $missing]} {
    error "sram margin: [llength $missing] $what missing or unconstrained, first [lindex $missing 0]"
  }
  foreach pin [dict keys $starts] {
    if {[get_property [get_pins $pin] slack_max] >= 1e29} {
      error "sram margin: $pin is unconstrained"
    }
  }
  puts "sram margin: [dict size $found] $what timed"
}

# Time every read path at the constraints' derate
set paths [find_paths $read_pins $pairs]
check_paths "read paths" $read_pins $pairs $paths

# Give the SRAM delay of each read path
dict for {pair path} $paths {
  set start [lindex $pair 0]
  if {[dict get $path start_pin] ne $start} {
    error "sram margin: the path to [lindex $pair 1] starts at [dict get $path start_pin], not at $start"
  }
  set arc 0.0
  foreach edge [get_timing_edges -to [get_pins $start]] {
    set arc [expr {max($arc, [get_property $edge delay_max_[dict get $path start_edge]])}]
  }
  if {$arc <= 0} {
    error "sram margin: no clock-to-output delay at $start"
  }
  dict set paths $pair arc $arc
}

# Time the header reads
# The head engines read the header from the capture registers, so these paths
# start on the rising edge and carry no SRAM delay. Every path from the capture
# registers is timed, and the report picks the head engines' endpoints.
set header_starts {}
set header_pairs {}
set header_count 0
dict for {pair path} $paths {
  lassign $pair start end
  set macro [dict get $read_pins $start]
  if {[kind $macro $end] ne "capture"} {
    continue
  }
  set output [get_full_name [get_pins [file dirname $end]/Q]]
  foreach header_end [timed_fanout [get_pins $output]] {
    dict set header_starts $output $macro
    dict set header_pairs [list $output $header_end] 1
    if {[kind $macro $header_end] eq "header"} {
      incr header_count
    }
  }
}
if {!$header_count} {
  error "sram margin: no capture register reaches a head engine"
}
set header_paths [find_paths $header_starts $header_pairs]
check_paths "capture register paths" $header_starts $header_pairs $header_paths

# Check the parasitics on the timed paths
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] \n] {
  if {[regexp {^\s+(\S+)$} $line -> driver]} {
    dict set unannotated $driver 1
  }
}
dict for {pair path} [dict merge $paths $header_paths] {
  foreach driver [dict get $path drivers] {
    if {[dict exists $unannotated $driver]} {
      error "sram margin: the net of $driver on a timed path has no parasitics"
    }
  }
}

# Bisect the SRAM derate to zero slack
# Step in hundredths between the constraints' derate and the limit.
proc sram_slack {hundredths} {
  set ::derate_set $hundredths
  set_timing_derate -late -cell_delay [expr {$hundredths / 100.0}] $::sram_cells
  set slack 1e30
  dict for {pair path} [find_paths $::read_pins $::pairs] {
    set slack [expr {min($slack, [dict get $path slack])}]
  }
  puts [format "sram margin: derate %.2f, worst read slack %.4f ns" [expr {$hundredths / 100.0}] $slack]
  return $slack
}
set low [expr {round($sdc_derate * 100)}]
set high [expr {round($limit * 100)}]
set low_slack [sram_slack $low]
set high_slack [sram_slack $high]
if {$low_slack <= 0 || $high_slack > 0} {
  error [format "sram margin: derates %.2f and %.2f do not bracket zero slack (%.4f and %.4f ns)" \
    [expr {$low / 100.0}] [expr {$high / 100.0}] $low_slack $high_slack]
}
while {$high - $low > 1} {
  set middle [expr {($low + $high) / 2}]
  set slack [sram_slack $middle]
  if {$slack > 0} {
    set low $middle
    set low_slack $slack
  } else {
    set high $middle
    set high_slack $slack
  }
}
set zero_derate [expr {$high / 100.0}]

# Name the first path at zero slack
if {$derate_set != $high} {
  sram_slack $high
}
set zero_paths [find_paths $read_pins $pairs]
check_paths "read paths" $read_pins $pairs $zero_paths
set header_zero_paths [find_paths $header_starts $header_pairs]
check_paths "capture register paths" $header_starts $header_pairs $header_zero_paths
set first ""
dict for {pair path} $zero_paths {
  if {$first eq "" || [dict get $path slack] < [dict get $zero_paths $first slack]} {
    set first $pair
  }
}
set_timing_derate -late -cell_delay $sdc_derate $sram_cells
puts [format "sram margin: zero slack at derate %.2f, %s" $zero_derate [join $first " to "]]

# Write the report
set report [open $out/report.txt w]
puts $report "SRAM read margin of quokka_eoc, ss_100C_1v60, functional mode"
puts $report ""
puts $report [format "%-64s  %s" SHA-256 Input]
foreach file $inputs {
  puts $report [format "%-64s  %s" [lindex [exec sha256sum $file] 0] $file]
}
puts $report ""
puts $report [format "SRAM late cell derate in the constraints: %.2f" $sdc_derate]
puts $report ""

puts $report [format "Worst setup slack by SRAM and endpoint kind at derate %.2f (ns)" $sdc_derate]
puts $report ""
puts $report [format "%-34s %-9s %14s %14s %14s" SRAM port capture "header read" other]
foreach macro $macros {
  foreach port {dout0 dout1} {
    set row {}
    foreach kind {capture header other} {
      set count 0
      set worst 1e30
      dict for {pair path} $paths {
        lassign $pair start end
        if {[string match $macro/$port* $start] && [kind $macro $end] eq $kind} {
          incr count
          set worst [expr {min($worst, [dict get $path slack])}]
        }
      }
      lappend row [expr {$count ? [format "%8.3f (%2d)" $worst $count] : "none"}]
    }
    puts $report [format "%-34s %-9s %14s %14s %14s" $macro $port {*}$row]
  }
}
puts $report ""
puts $report "The count of paths is in parentheses."
dict for {port_name count} $unused {
  puts $report "$port_name: $count pins drive no timed endpoint."
}
puts $report ""

puts $report "Header reads from the capture registers (ns)"
puts $report ""
puts $report [format "%-34s %6s %14s %14s  %s" SRAM paths [format "at %.2f" $sdc_derate] [format "at %.2f" $zero_derate] "worst path"]
foreach macro $macros {
  set count 0
  set worst ""
  dict for {pair path} $header_paths {
    if {[dict get $header_starts [lindex $pair 0]] eq $macro && [kind $macro [lindex $pair 1]] eq "header"} {
      incr count
      if {$worst eq "" || [dict get $path slack] < [dict get $header_paths $worst slack]} {
        set worst $pair
      }
    }
  }
  if {!$count} {
    puts $report [format "%-34s %6d %14s %14s" $macro 0 none none]
    continue
  }
  set zero_worst 1e30
  dict for {pair path} $header_zero_paths {
    if {[dict get $header_starts [lindex $pair 0]] eq $macro && [kind $macro [lindex $pair 1]] eq "header"} {
      set zero_worst [expr {min($zero_worst, [dict get $path slack])}]
    }
  }
  puts $report [format "%-34s %6d %14.3f %14.3f  %s" $macro $count [dict get $header_paths $worst slack] $zero_worst \
    [join $worst " to "]]
}
puts $report ""
set direct [llength [lmap pair [dict keys $paths] {
  expr {[kind [dict get $read_pins [lindex $pair 0]] [lindex $pair 1]] eq "header" ? $pair : [continue]}
}]]
if {$direct} {
  puts $report "$direct SRAM read paths end in a head engine. The header reads listed here start at"
} else {
  puts $report "No SRAM read path ends in a head engine. The header reads start at"
}
puts $report "the capture registers' outputs on the rising edge, so the SRAM derate does not"
puts $report "reach them."
puts $report ""

puts $report "SRAM delay multiplier at zero slack"
puts $report ""
puts $report [format "The worst read slack is %.4f ns at derate %.2f and %.4f ns at derate %.2f." \
  $low_slack [expr {$low / 100.0}] $high_slack $zero_derate]
puts $report [format "The first path to reach zero slack is %s to %s," {*}$first]
puts $report [format "with %.4f ns at derate %.2f." [dict get $zero_paths $first slack] $zero_derate]
puts $report ""

puts $report [format "Every SRAM read path at derate %.2f, worst first (ns)" $sdc_derate]
puts $report ""
puts $report "The SRAM delay is the derated clock-to-output delay. The last column gives the"
puts $report "derate at which the path alone would reach zero slack, with the SRAM delay"
puts $report "scaled linearly."
puts $report ""
puts $report [format "%-44s %-40s %-8s %-9s %-9s %7s %8s %8s" start end kind launch capture "SRAM" slack "zero at"]
set rows {}
dict for {pair path} $paths {
  lassign $pair start end
  set arc [dict get $path arc]
  set slack [dict get $path slack]
  lappend rows [list $slack [format "%-44s %-40s %-8s %-9s %-9s %7.3f %8.4f %8.2f" $start $end \
    [kind [dict get $read_pins $start] $end] [dict get $path launch] [dict get $path capture] \
    [expr {$arc * $sdc_derate}] $slack [expr {$sdc_derate + $slack / $arc}]]]
}
foreach row [lsort -real -index 0 $rows] {
  puts $report [lindex $row 1]
}
puts $report ""
puts $report "Run time [expr {[clock seconds] - $started}] s"
close $report
puts "sram margin: report in $out/report.txt"
