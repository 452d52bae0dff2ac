# Shift-mode hold needs of the top

# Read the corner's views and the database
foreach liberty $::env(SHIFT_HOLD_LIBS) {
  read_liberty $liberty
}
read_db $::env(SHIFT_HOLD_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Time shift mode on the built tree
# Estimate parasitics before the SDC, because its port budgets read the clock
# arrivals, and again after it, so that the loads it sets are seen.
set parasitics -placement
if {[info exists ::env(SHIFT_HOLD_PARASITICS)]} {
  set parasitics $::env(SHIFT_HOLD_PARASITICS)
}
if {$parasitics eq "-global_routing" && ![grt::have_routes]} {
  error "shift hold: [file tail $::env(SHIFT_HOLD_ODB)] holds no global routes"
}
estimate_parasitics $parasitics
set ::clock_tree_built 1
source $::env(SHIFT_HOLD_SDC)
estimate_parasitics $parasitics

# Report the corner's worst slack
set corner $::env(SHIFT_HOLD_CORNER)
set margin $::env(SHIFT_HOLD_MARGIN)
puts "shift hold: $corner, [file tail $::env(SHIFT_HOLD_ODB)], $parasitics, margin $margin ns"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

# Find the pin that takes the delay
# An output port keeps its port buffer last, so the delay goes ahead of it.
proc load_pin {pin} {
  if {![$pin is_top_level_port]} {
    return $pin
  }
  set net [[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [get_pins -quiet [sta_name [$iterm getInst]]/A]
      if {[llength $input] == 1} {
        return $input
      }
    }
  }
  error "shift hold: no buffer drives [get_full_name $pin]"
}

# Give an odb name in sta's form
# odb escapes the brackets in hierarchical names, and sta does not.
proc sta_name {inst} {
  return [string map {\\[ [ \\] ]} [$inst getName]]
}

# Report the paths below the margin
report_checks -path_delay min -group_path_count 20 -slack_max $margin -digits 3 \
  > [file rootname $::env(SHIFT_HOLD_OUT)].rpt

# Report the paths through delay cells already placed
set delay_cells [get_cells -quiet shift_hold_delay*]
if {[llength $delay_cells]} {
  set through_file [file rootname $::env(SHIFT_HOLD_OUT)]_through.rpt
  report_checks -path_delay max -through [get_pins -of_objects $delay_cells -filter "direction == output"] \
    -group_path_count 5 -digits 3 > $through_file
  report_checks -path_delay min -through [get_pins -of_objects $delay_cells -filter "direction == output"] \
    -group_path_count 5 -digits 3 >> $through_file
  foreach inst $delay_cells {
    set pin [get_pins [get_full_name $inst]/X]
    puts [format "shift hold: through %-24s setup %8.3f hold %8.3f" [get_full_name $inst] \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}

# Sort the registers by clock tree
# In shift, test_clk runs both trees from the two mux outputs. The flow's repair
# sees a path that stays on one tree as it is, but takes the crossings between
# the trees and the port paths from its stand-in clock on the sources, so only
# those two kinds are kept here.
set block [ord::get_db_block]
set tree {}
foreach root {clk ring_clock} {
  set frontier [list [$block findNet $root]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
      set master [[$inst getMaster] getName]
      if {$output ne "" && [regexp {clkbuf|clkinv|dlclkp|__buf_|__inv_} $master] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      } elseif {[[$inst getMaster] isBlock]} {
        dict set tree [sta_name $inst] any
      } else {
        dict set tree [sta_name $inst] $root
      }
    }
  }
}

# Look up a pin's tree
proc tree_of {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $::tree $name]} {
    return [dict get $::tree $name]
  }
  return ""
}

# Keep port paths and crossings between the trees
# A partition takes both trees, and its own sign-off times its side.
proc crosses {pin} {
  if {[$pin is_top_level_port]} {
    return 1
  }
  set end_tree [tree_of $pin]
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {[$start is_top_level_port]} {
      return 1
    }
    set start_tree [tree_of $start]
    if {$start_tree ne $end_tree && "any" ni [list $start_tree $end_tree]} {
      return 1
    }
  }
  return 0
}

# Write the endpoints below the margin
set out [open $::env(SHIFT_HOLD_OUT) w]
# Copy the path ends first, because a later search frees them.
set ends [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $margin]
set misses [lmap end $ends {list [$end pin] [expr {[$end slack] * 1e9}]}]
set count 0
set skipped 0
foreach miss $misses {
  lassign $miss pin slack
  if {![crosses $pin]} {
    incr skipped
    continue
  }
  set load [load_pin $pin]
  set setup [get_property $load slack_max]
  puts $out [format "pin %s %.4f %.4f" [get_full_name $load] [expr {$margin - $slack}] $setup]
  puts [format "shift hold: %-80s hold %7.3f setup %7.3f" [get_full_name $pin] $slack $setup]
  incr count
}
puts "shift hold: $skipped pins below $margin ns left to the flow's repair, on one tree and off the ports"

# Measure one delay cell of each kind
# Try each kind at the worst endpoint in this session alone, which writes no
# database, so that the delay is that of a cell placed where a chain goes.
# Measure on placement estimates only, because a trial cell has no global route.
if {$parasitics eq "-placement"} {
  set worst [load_pin [[lindex [sta::find_timing_paths -path_delay min] 0] pin]]
  set worst_name [get_full_name $worst]
  foreach master {sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd3_1} {
    set inst [insert_buffer -load_pins [get_pins $worst_name] \
      -buffer_cell $master -buffer_name shift_hold_trial -net_name shift_hold_trial_net]
    set name [get_full_name $inst]
    estimate_parasitics -placement
    set delay 1e9
    foreach edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/X]] {
      set delay [expr {min($delay, [get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
    }
    puts $out [format "cell %s %.4f" $master $delay]
    puts [format "shift hold: %s %.3f ns at %s" $master $delay $worst_name]
  }
}
close $out
puts "shift hold: $count pins below $margin ns in $::env(SHIFT_HOLD_OUT)"
