# Clock ECO measurement

# Load the routed top at one corner and mode
foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_db $::env(ECO_ODB)
set_thread_count $::env(ECO_THREADS)
set ::clock_tree_built 1
source $::env(ECO_SDC)
read_spef $::env(ECO_SPEF)
puts "clock eco measure: $::env(ECO_MODE) at $::env(ECO_CORNER)"

set report [open $::env(ECO_REPORT) w]
puts $report "mode\t$::env(ECO_MODE)"
puts $report "corner\t$::env(ECO_CORNER)"

# Average each clock over its registers
# The mean of the early and late arrival of the rising edge stands for each
# register, as in the constraints' port budgets. Spare flops have their clock
# pins tied and are left out.
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set instance [sta::sta_to_db_inst [$pin instance]]
  if {![[$instance getMaster] isBlock] && ![string match spare_* [$instance getName]]} {
    lappend register_pins $pin
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set total 0.0
  set count 0
  foreach pin $register_pins {
    foreach path_clock [get_property $pin clocks] {
      if {[get_name $path_clock] eq $name} {
        set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        incr count
      }
    }
  }
  if {$count > 0} {
    puts $report [format "clock\t%s\t%.4f\t%d" $name [expr {$total / $count}] $count]
  }
}

# List the registers on port paths
# A register counts for each clock at its clock pin when a port reaches its
# data inputs, or it reaches an output port, along timing arcs that the mode
# leaves enabled. Asynchronous resets have their own bound and are left out.
set port_registers {}
set endpoints {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs enabled] {
  if {![regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} {
    lappend endpoints $pin
  }
}
set startpoints [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]
foreach pin [concat $endpoints $startpoints] {
  set instance [$pin instance]
  set master [[sta::sta_to_db_inst $instance] getMaster]
  if {[$master isBlock] || [string match *dlclkp* [$master getName]]} {
    continue
  }
  foreach clock_pin [get_pins -of_objects $instance] {
    if {[get_property $clock_pin is_register_clock]} {
      foreach clock [get_property $clock_pin clocks] {
        dict set port_registers [get_full_name $clock_pin] [get_name $clock] 1
      }
    }
  }
}

# Write the port registers' arrivals
dict for {pin clocks} $port_registers {
  set arrival [expr {([get_property [get_pins $pin] arrival_max_rise] + [get_property [get_pins $pin] arrival_min_rise]) / 2.0}]
  foreach clock [dict keys $clocks] {
    puts $report [format "port\t%s\t%s\t%.4f" $clock $pin $arrival]
  }
}

# Write the slack at every register pin
foreach clock_pin $register_pins {
  foreach pin [get_pins -of_objects [$clock_pin instance]] {
    if {$pin eq $clock_pin} {
      continue
    }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold ne "" && $hold < 1e6 && $setup ne "" && $setup < 1e6} {
      puts $report [format "slack\t%s\t%s\t%.4f\t%.4f" [get_full_name $pin] [get_property $pin direction] $hold $setup]
    }
  }
}

# Write the slew at every register clock pin
foreach pin $register_pins {
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  puts $report [format "slew\t%s\t%.4f\t%s" [get_full_name $pin] [get_property $pin slew_max] [get_full_name [get_cells -of_objects $driver]]]
}
# Write the signal nets over the slew and load limits
# Antenna diodes that the routing stage adds after the last repair can load a
# long net past its limit. Clock nets are left to the slew repair above.
set checks_file $::env(ECO_REPORT).checks
report_check_types -max_slew -max_capacitance -violators -digits 4 > $checks_file
set stream [open $checks_file]
set over {}
foreach line [split [read $stream] \n] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line - name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "clock eco measure: no pin $name in the check report"
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  dict set over [$net getName] 1
}
close $stream
foreach net [dict keys $over] {
  puts $report "load\t$net"
}
puts $report "end"
close $report
puts "clock eco measure: [dict size $port_registers] port registers and [dict size $over] overloaded nets written to $::env(ECO_REPORT)"
