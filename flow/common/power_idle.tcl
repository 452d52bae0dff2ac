# Idle power from a gate-level dump

set started [clock seconds]

proc step {text} {
  puts "power idle: $text ([expr {[clock seconds] - $::started}] s)"
}

proc fail {text} {
  puts "power idle: FAILED: $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return [string trim $::env($name)]
}

proc need_file {path} {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
  return $path
}

# Read the settings
set design [setting POWER_DESIGN]
set odb [need_file [setting POWER_ODB]]
set spef [need_file [setting POWER_SPEF]]
set vcd [need_file [setting POWER_VCD]]
set scopes [setting POWER_SCOPES]
set out [setting POWER_JSON]
set least_annotated [setting POWER_MIN_ANNOTATED]
set libraries {}
foreach library [setting POWER_LIBERTY] {
  lappend libraries [need_file $library]
}

# Clocks of the functional mode
# The main clock leaves the serializer at the top and enters at a port in the
# partition. Scan runs no clock in this mode.
switch $design {
  colgroup {
    set clocks {{clk 12.475 port clk} {ring_clk 100.0 port ring_clk}}
  }
  quokka_eoc {
    set clocks {{ref_clk 12.475 port ref_clk} {clk 12.475 pin u_serializer/clk_out} {ring_clk 100.0 port ring_clk}}
  }
  default {
    fail "no clocks are known for $design"
  }
}

proc make_clocks {} {
  foreach clock $::clocks {
    lassign $clock name period kind source
    if {$kind eq "port"} {
      create_clock -name $name -period $period [get_ports $source]
    } else {
      create_clock -name $name -period $period [get_pins $source]
    }
  }
  set_propagated_clock [all_clocks]
}

# Load the routed design
step "reading $design from [file tail $odb]"
foreach library $libraries {
  read_liberty $library
}
read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  fail "[file tail $odb] holds [$block getName], not $design"
}

# Unescape the clock tree's names
# Under a kept module the tree builder writes an escaped slash into the names
# of its buffers and nets. The extraction and the netlist have a plain slash,
# so the names are changed here, in this session only.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string first "\\/" $name] >= 0} {
    $object rename [string map {"\\/" /} $name]
    incr renamed
  }
}
step "$renamed names with an escaped slash made plain"

# Read the parasitics
# The extraction names its divider in the header, and every later command
# takes the usual one.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
set parasitics_report [file rootname $out]_parasitics.txt
report_parasitic_annotation -report_unannotated > $parasitics_report
set bare_drivers {}
foreach line [lrange [split [string trim [exec cat $parasitics_report]] \n] 1 end] {
  if {[string match "Found *" $line]} {
    break
  }
  lappend bare_drivers [string trim $line]
}
step "parasitics read from [file tail $spef], [llength $bare_drivers] drivers without them"

# Drive and load the ports as the sign-off does
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Check that every cell with signal pins has a Liberty view
set missing {}
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL" && [llength [get_nets -quiet -of_objects [get_pins -quiet -of_objects $inst]]]} {
    lappend missing [get_property $inst ref_name]
  }
}
if {[llength $missing]} {
  fail "no Liberty view for [llength $missing] cells: [lsort -unique $missing]"
}

# Sort cells into groups
# The clock network is found with the clocks defined, as report_power does.
# Macros are grouped by their master.
make_clocks
set clock_cells [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set register_cells [dict create]
foreach inst [all_registers -cells] {
  dict set register_cells [get_full_name $inst] 1
}
set groups [dict create]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {![string match sky130_fd_sc_hd__* $master]} {
    set group "macro $master"
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[dict exists $register_cells $name]} {
    set group sequential
  } else {
    set group combinational
  }
  dict lappend groups $group $inst
}
step "[dict size $clock_cells] clock network cells, [dict size $register_cells] registers"

# Sum one group's power in mW
proc group_power {cells} {
  set sums {0.0 0.0 0.0 0.0}
  foreach inst $cells {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set sums [lmap sum $sums part $power {expr {$sum + $part * 1e3}}]
  }
  return $sums
}

proc json_power {sums cells} {
  lassign $sums internal switching leakage total
  return [format {{"cells": %d, "internal_mw": %.6f, "switching_mw": %.6f, "leakage_mw": %.6f, "total_mw": %.6f}} \
    $cells $internal $switching $leakage $total]
}

# Find the power of each scope in the dump
set results {}
foreach scope $scopes {

  # Annotate from the dump
  # read_vcd wants the clocks. They are removed again before the power is
  # found, because the timer would otherwise give every pin on a clock network
  # the clock's own rate, also the serializer's link pins behind the
  # reference clock, where the dump has twice that rate in idle frames.
  if {[llength [all_clocks]] == 0} {
    make_clocks
  }
  unset_power_activity -pins [get_pins -of_objects [get_cells *]]
  read_vcd -scope $scope $vcd
  delete_clock [all_clocks]
  step "activity read from scope $scope"

  # Check the simulated clock periods
  foreach clock $clocks {
    lassign $clock name period kind source
    if {$kind eq "port"} {
      set pin [get_ports $source]
    } else {
      set pin [get_pins $source]
    }
    lassign [get_property $pin activity] density duty origin
    set expected [expr {2.0 / ($period * 1e-9)}]
    if {$origin ne "vcd" || abs($density - $expected) > 0.01 * $expected} {
      fail "$name at $source toggles at [format %.4g $density]/s ($origin) in $scope, not at its period of $period ns"
    }
  }

  # Check the drivers without parasitics
  # Tie cells, spare cells and dummy clock loads have none, which is harmless
  # only while their net stands still or reaches no other pin.
  foreach name $bare_drivers {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fail "driver $name from the parasitics report is not found"
    }
    if {[lindex [get_property $pin activity] 0] == 0.0} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      fail "$name toggles in $scope and drives other pins, but its net has no parasitics"
    }
  }
  step "[llength $bare_drivers] drivers without parasitics checked"

  # Count the annotated pins
  # The antenna diodes are left out of the netlist, so the timer carries the
  # activity of their net's driver to them.
  set pins 0
  set annotated 0
  set diode_pins 0
  set other {}
  foreach inst [get_cells *] {
    set diode [string match *diode* [get_property $inst ref_name]]
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[get_nets -quiet -of_objects $pin] eq ""} {
        continue
      }
      set origin [lindex [get_property $pin activity] 2]
      if {$origin eq "vcd"} {
        incr pins
        incr annotated
      } elseif {$diode && $origin eq "propagated"} {
        incr diode_pins
      } else {
        incr pins
        lappend other "[get_full_name $pin] $origin"
      }
    }
  }
  set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
  puts "power idle: $annotated of $pins pins annotated from the dump ([format %.2f $share] %), $diode_pins antenna diode pins propagated"
  foreach line [lrange $other 0 9] {
    puts "power idle: not annotated: $line"
  }
  if {$share < $least_annotated} {
    fail "only [format %.2f $share] % of the pins are annotated, at least $least_annotated % are needed"
  }

  # Sum the groups
  set entries {}
  set total 0.0
  foreach group [lsort [dict keys $groups]] {
    set cells [dict get $groups $group]
    set sums [group_power $cells]
    set total [expr {$total + [lindex $sums 3]}]
    lappend entries "\"$group\": [json_power $sums [llength $cells]]"
    puts [format "power idle: %-40s %10.4f mW" $group [lindex $sums 3]]
  }
  puts [format "power idle: %-40s %10.4f mW" total $total]
  lappend results [format {{"scope": "%s", "pins": %d, "annotated_pins": %d, "annotated_pct": %.3f, "diode_pins": %d, "total_mw": %.6f, "groups": {%s}}} \
    $scope $pins $annotated $share $diode_pins $total [join $entries {, }]]
}

# Write the results
set file [open $out w]
puts $file [format {{"design": "%s", "odb": "%s", "spef": "%s", "vcd": "%s", "liberty": ["%s"], "results": [%s]}} \
  $design $odb $spef $vcd [join $libraries {", "}] [join $results {, }]]
close $file
step "results in $out"
