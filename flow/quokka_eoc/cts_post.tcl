# Top clock trunks

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

# Find the band between the SRAMs and the partitions
set partitions [get_cells -filter "ref_name == colgroup" *]
set sram_top 0.0
foreach sram [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] {
  set sram_top [expr {max($sram_top, [[[$block findInst [get_full_name $sram]] getBBox] yMax] / $dbu)}]
}
set partition_bottom 1e9
foreach partition $partitions {
  set partition_bottom [expr {min($partition_bottom, [[[$block findInst [get_full_name $partition]] getBBox] yMin] / $dbu)}]
}
set ::trunk_band_y [expr {($sram_top + $partition_bottom) / 2.0}]
set ::trunk_leaf_y [expr {$partition_bottom - 10.0}]

# Place the root beside the muxes
set clock_pin [[[$block findInst u_serializer] findITerm clk_out] getBBox]
set ::trunk_root_x [expr {[$clock_pin xCenter] / $dbu}]
set ::trunk_root_y [expr {[$clock_pin yMax] / $dbu + 50.0}]

# Buffer one trunk level
# Rename the buffer and its net afterwards, because insert_buffer appends a
# number to the names that it is given. The net needs a name of its own, because
# a Verilog module cannot declare an instance and a net of one name.
proc trunk_buffer {source loads x y name} {
  set inserted [insert_buffer -net $source -load_pins $loads -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  set buffer [[ord::get_db_block] findInst [get_full_name $inserted]]
  $buffer rename $name
  set net [[$buffer findITerm X] getNet]
  $net rename ${name}_net
  $net setSigType CLOCK
  return [get_pins $name/A]
}

# Build a trunk from a mux output to the partitions' pins
# Give each pin its own line of three buffers (a root beside the mux, a repeater
# halfway and a leaf just below the pin), because a shared H-tree needs a fourth
# level at ss_100C_1v60, where one clkbuf_16 stage with 350 fF takes 0.7 ns.
proc build_trunk {name source pins offset} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  foreach pin $pins {
    connect_pin $source $pin
  }
  estimate_parasitics -placement

  set root_x [expr {$::trunk_root_x + $offset}]
  set rise [expr {$::trunk_band_y - $::trunk_root_y}]
  foreach pin $pins {
    set partition [get_full_name [get_cells -of_objects [get_pins $pin]]]
    set pin_x [expr {[[[$block findITerm $pin] getBBox] xCenter] / $dbu}]
    set run [expr {$pin_x - $root_x}]

    # Place the repeater halfway along the path up to the band and along it
    set half [expr {($rise + abs($run) + $::trunk_leaf_y - $::trunk_band_y) / 2.0}]
    if {$half <= $rise} {
      set middle [list $root_x [expr {$::trunk_root_y + $half}]]
    } else {
      set middle [list [expr {$root_x + ($run < 0 ? -1 : 1) * ($half - $rise)}] $::trunk_band_y]
    }

    set leaf [trunk_buffer $source [get_pins $pin] $pin_x $::trunk_leaf_y ${name}_leaf_$partition]
    set repeater [trunk_buffer $source $leaf {*}$middle ${name}_repeater_$partition]
    trunk_buffer $source $repeater $root_x $::trunk_root_y ${name}_root_$partition
  }
  puts "cts: trunk $name from $source to [llength $pins] partition pins"
}

# Build both trunks
dict for {source pins} $::partition_clock_pins {
  if {$source eq "ring_clock"} {
    build_trunk ring_trunk $source $pins 10.0
  } else {
    build_trunk clock_trunk $source $pins -10.0
  }
}

# Feed the clock gates from above their leaf buffers
# Move each gate's clock pin to its leaf buffer's input net, which reaches within
# 50 um of it. The builder clusters each gate with registers behind a leaf
# buffer, so a gated register waited for that buffer, the gate and the gate's own
# tree, up to 2 ns after its ungated neighbours at ss_100C_1v60. The SRAM port
# gates stay on their leaf, so that the macro's clock comes near the registers'
# and the gate's enable, the head engines' late read request, keeps its cycle.
set hoisted 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] {
  if {[string match */u_sram/* [get_full_name $gate]]} {
    continue
  }
  set clock_pin [sta::sta_to_db_pin [get_pins [get_full_name $gate]/CLK]]
  set leaf_net [$clock_pin getNet]
  set driver [[$leaf_net getFirstOutput] getInst]
  if {![string match clkbuf_leaf_* [$driver getName]]} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect [[$driver findITerm A] getNet]
  incr hoisted

  # Remove a leaf buffer left with only its dummy load
  set loads 0
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isInputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf_net
  }
}
puts "cts: $hoisted clock gates fed from above their leaf buffers"

# Split points into groups by k-means
proc sink_groups {points count} {
  set width 0.0
  set height 0.0
  foreach a $points {
    foreach b $points {
      set width [expr {max($width, abs([lindex $a 1] - [lindex $b 1]))}]
      set height [expr {max($height, abs([lindex $a 2] - [lindex $b 2]))}]
    }
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lrange [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]] 1 2]
  }
  for {set round 0} {$round < 10} {incr round} {
    set groups [lrepeat $count {}]
    foreach point $points {
      set best 0
      set best_distance 1e12
      set index 0
      foreach centre $centres {
        set distance [expr {abs([lindex $point 1] - [lindex $centre 0]) + abs([lindex $point 2] - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset groups $best [linsert [lindex $groups $best] end $point]
    }
    set centres {}
    foreach group $groups {
      if {[llength $group]} {
        lappend centres [clump_centre $group]
      } else {
        lappend centres {1e9 1e9}
      }
    }
  }
  return [lsearch -all -inline -not -exact $groups {}]
}

# Give an odb name in sta's form
# odb escapes the brackets in hierarchical names, and sta does not.
proc sta_name {inst} {
  return [string map {\\[ [ \\] ]} [$inst getName]]
}

# Rebuild each gate's own tree one level deep
# Let the gate drive one buffer for each group of registers about 100 um across
# and 16 at most, or the registers themselves where up to 8 lie within 50 um.
# The builder gave a gate of 20 to 50 registers a root buffer, one or two branch
# levels and leaf buffers, about 1.2 ns at ss_100C_1v60 on top of the gate. It
# stops dividing at 15 sinks, so a head engine's leaf wires ran over 300 um and
# broke the 150 ps clock-pin slew at tt_025C_1v80.
set rebuilt 0
set gate_groups {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] {
  set gate_name [get_full_name $gate]
  set output [[sta::sta_to_db_pin [get_pins $gate_name/GCLK]] getNet]
  if {$output eq "NULL"} {
    continue
  }

  # Collect the registers below the gate's buffers
  set buffers {}
  set buffer_nets {}
  set sinks {}
  set frontier [list $output]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkload* [$inst getName]]} {
        lappend buffers $inst
      } elseif {[string match *clkbuf* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend frontier $next
          lappend buffer_nets $next
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }

  # Hang the registers on the gate again
  foreach sink $sinks {
    $sink disconnect
    $sink connect $output
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net $buffer_nets {
    odb::dbNet_destroy $net
  }
  incr rebuilt

  # Group the registers
  set points {}
  foreach sink $sinks {
    set box [$sink getBBox]
    lappend points [list [sta_name [$sink getInst]]/[[$sink getMTerm] getName] \
      [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}]]
  }
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set extent [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
  set count [expr {max(int(ceil($extent / 100.0)), int(ceil([llength $points] / 16.0)))}]
  if {$extent <= 50.0 && [llength $points] <= 8} {
    continue
  }
  lappend gate_groups [list $gate_name [sink_groups $points [expr {max(1, min($count, [llength $points]))}]]]
}

# Buffer each group at its centre
estimate_parasitics -placement
set group_buffers 0
foreach entry $gate_groups {
  lassign $entry gate_name groups
  set net [get_nets -of_objects [get_pins $gate_name/GCLK]]
  foreach group $groups {
    insert_buffer -net $net -load_pins [get_pins [lmap point $group {lindex $point 0}]] \
      -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [clump_centre $group] \
      -buffer_name clock_group -net_name clock_group_net
    incr group_buffers
  }

  # Drive spread groups through one buffer beside the gate
  # The gate itself took 0.8 ns at ss_100C_1v60 into six groups 600 um apart.
  if {[llength $groups] > 1} {
    set location [[sta::sta_to_db_inst [get_cells $gate_name]] getLocation]
    insert_buffer -net $net -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
      -location [list [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]] \
      -buffer_name clock_gate_driver -net_name clock_gate_driver_net
    incr group_buffers
  }
}
puts "cts: $rebuilt gated trees rebuilt with $group_buffers buffers"

# Buffer sinks far from their tree buffer
# Give each clump of such sinks a buffer of its own. The builder hangs SRAM
# clock pins and a few registers straight on its upper branches, up to 1.2 mm
# from the driving buffer, with 0.8 ns of slew at tt_025C_1v80. The SRAM port
# gates stand in for the SRAM clock pins here.
set far_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set driver [$inst findITerm X]
  set net [$driver getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver_box [$driver getBBox]
  set far {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set sram_gate [string match */u_sram/* [[$iterm getInst] getName]]
    if {![$iterm isInputSignal] || [string match clkload* [[$iterm getInst] getName]]
        || [string match *clkbuf* [$master getName]] || ([string match *dlclkp* [$master getName]] && !$sram_gate)} {
      continue
    }
    set box [$iterm getBBox]
    if {abs([$box xCenter] - [$driver_box xCenter]) + abs([$box yCenter] - [$driver_box yCenter]) > 150.0 * $dbu} {
      lappend far [sta_name [$iterm getInst]]/[[$iterm getMTerm] getName]
    }
  }
  if {[llength $far]} {
    lappend far_nets [list [sta_name $inst]/X $far]
  }
}
set far_buffers 0
foreach entry $far_nets {
  lassign $entry driver pins
  set net [get_nets -of_objects [get_pins $driver]]
  foreach clump [clock_clumps [get_pins $pins] 60.0] {
    insert_buffer -net $net -load_pins [lmap point $clump {lindex $point 0}] \
      -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [clump_centre $clump] \
      -buffer_name clock_far -net_name clock_far_net
    incr far_buffers
  }
}
puts "cts: $far_buffers buffers for sinks far from their tree buffer"

# Move a point out of the macros and blockages
proc outside_macros {x y} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  for {set round 0} {$round < 4} {incr round} {
    set inside 0
    foreach box $boxes {
      set left [expr {[$box xMin] / $dbu - 4.0}]
      set right [expr {[$box xMax] / $dbu + 4.0}]
      set bottom [expr {[$box yMin] / $dbu - 4.0}]
      set top [expr {[$box yMax] / $dbu + 4.0}]
      if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
        continue
      }
      set inside 1
      set exits [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -real -index 0 $exits] 0] - x y
    }
    if {!$inside} {
      break
    }
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] / $dbu + 5.0), [$core xMax] / $dbu - 10.0)}]
  set y [expr {min(max($y, [$core yMin] / $dbu + 3.0), [$core yMax] / $dbu - 3.0)}]
  return [list $x $y]
}

# Move the builder's branch buffers to their loads
# Move each branch buffer, from the last level up, to the centre of its loads
# outside the macros. The builder's branch points fell on the SRAMs and the
# serializer, and once legalized its last branch buffers lay up to 1 mm from
# their loads. In routed top run 22 one drove 39 loads over 0.72 pF, with 1.5 ns
# of slew at ss_100C_1v60 on the clock gates that it fed.
set branches {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(\d+)_} [$inst getName] - level] && $level > 0} {
    lappend branches [list $level $inst]
  }
}
set moved 0
foreach entry [lsort -integer -decreasing -index 0 $branches] {
  set inst [lindex $entry 1]
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set x 0.0
  set y 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [expr {$x + [$box xCenter] / $dbu}]
      set y [expr {$y + [$box yCenter] / $dbu}]
      incr loads
    }
  }
  if {$loads == 0} {
    continue
  }
  lassign [outside_macros [expr {$x / $loads}] [expr {$y / $loads}]] x y
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x / $dbu) + abs($y - $old_y / $dbu) > 50.0} {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "cts: $moved of [llength $branches] branch buffers moved to their loads"

# Legalize the moved buffers
detailed_placement

# Collect the registers below a tree net
proc tree_registers {net} {
  set registers {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {clkbuf|clkinv|clkdlybuf|dlclkp} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers [sta_name $inst]/CLK
      }
    }
  }
  return $registers
}

# Average the clock arrival over pins
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# Time the tree as built
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

# Split the heavy tree nets
# Give each tree buffer of clk with more than 0.4 ns of output slew a second
# buffer beside it, and share its loads between the two by place. In routed top
# run 24 the four clkbuf_16 levels above the clock gates drove 0.34 to 0.55 pF
# each and took 3.3 ns at ss_100C_1v60, and the latest flop came at 5.491 ns
# flat against the aim of 5.2 ns.
set heavy {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_\d+_(.*_)?clk$} [$inst getName]]
      && [get_property [get_pins [sta_name $inst]/X] slew_max] > 0.4} {
    lappend heavy $inst
  }
}
set splits 0
foreach inst $heavy {
  set points {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend points [list $iterm [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}]]
    }
  }
  set groups [sink_groups $points 2]
  if {[llength $groups] < 2} {
    continue
  }
  set name [$inst getName]_split
  set split [odb::dbInst_create $block [$inst getMaster] $name]
  [$split findITerm A] connect [[$inst findITerm A] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$split findITerm X] connect $net
  foreach point [lindex $groups 1] {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
  $split setLocation {*}[$inst getLocation]
  $split setPlacementStatus PLACED
  puts "cts: split [$inst getName] into [llength [lindex $groups 0]] and [llength [lindex $groups 1]] loads"
  incr splits
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "cts: $splits of [llength $heavy] heavy tree nets split"

# Add tree delay cells by the gap left
# Put one delay cell ahead of the given root pins, sized for the gap at
# ss_100C_1v60 (about 0.9, 0.5 and 0.35 ns in the placement estimate).
proc add_tree_delay {pins gap name} {
  if {$gap >= 0.8} {
    set cell sky130_fd_sc_hd__clkdlybuf4s50_2
  } elseif {$gap >= 0.5} {
    set cell sky130_fd_sc_hd__clkdlybuf4s25_2
  } else {
    set cell sky130_fd_sc_hd__clkdlybuf4s15_2
  }
  set location [[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] getLocation]
  set dbu [expr {double([[ord::get_db_block] getDefUnits])}]
  insert_buffer -load_pins $pins -buffer_cell $cell \
    -location [list [expr {[lindex $location 0] / $dbu - 10.0}] [expr {[lindex $location 1] / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  estimate_parasitics -placement
  return $cell
}

# Delay the main tree towards the partitions
# Add delay cells between the main clock mux and the main tree, trunks aside,
# until the mean of the top's registers is within 0.3 ns of the partitions'
# (their clock pins plus the mean of the view's internal insertion). Split tree
# nets took the top's registers about 1 ns before the partitions' at
# ss_100C_1v60 (top run 26), and the bunch and column budgets of the partition
# count from its own registers.
set main_net [[[$block findInst clkbuf_0_clk] findITerm A] getNet]
set main_roots {}
foreach iterm [$main_net getITerms] {
  if {[$iterm isInputSignal] && ![string match clock_trunk_* [[$iterm getInst] getName]]} {
    lappend main_roots [sta_name [$iterm getInst]]/[[$iterm getMTerm] getName]
  }
}
set ::main_registers [tree_registers $main_net]
set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) */colgroup_*.lib]
set stream [open $view]
set text [read $stream]
close $stream
if {![regexp {pin\("clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text - internal_min internal_max]} {
  error "cts: no clock tree path for clk in $view"
}
set partition_pins [get_pins -of_objects $partitions -filter "name == clk"]
set partition_mean [expr {[mean_arrival [lmap pin $partition_pins {get_full_name $pin}]] + ($internal_min + $internal_max) / 2.0}]
for {set main_delays 0} {$main_delays < 6} {incr main_delays} {
  set gap [expr {$partition_mean - [mean_arrival $::main_registers]}]
  puts [format "cts: main tree %.3f ns ahead of the partitions (%.3f ns) after %d delay cells" $gap $partition_mean $main_delays]
  if {$gap < 0.3} {
    break
  }
  set cell [add_tree_delay [get_pins $main_roots] $gap main_tree_delay]
  puts "cts: $cell ahead of the main tree"
}

# Delay the top's ring tree in shift
# Time both trees on test_clk through the muxes, and add delay cells ahead of
# the ring tree's root until the mean of its registers is within 0.3 ns of the
# main tree's. In shift every register runs on test_clk, which reached the main
# mux 0.55 ns later than the ring mux at ss_100C_1v60, and the ring segment's
# port registers came 1.41 ns before the mean of the test_clk port registers
# (top run 24, limit 1.5 ns). The ring clock is asynchronous to clk, so the
# delay costs nothing in func and ring modes.
set ring_registers [tree_registers [[[$block findInst clkbuf_0_ring_clock] findITerm X] getNet]]
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
create_clock -name shift_probe -period 50.0 -add [get_ports test_clk]
set_propagated_clock [get_clocks shift_probe]
for {set ring_delays 0} {$ring_delays < 8} {incr ring_delays} {
  set gap [expr {[mean_arrival $::main_registers] - [mean_arrival $ring_registers]}]
  puts [format "cts: ring tree %.3f ns ahead of the main tree in shift after %d delay cells" $gap $ring_delays]
  if {$gap < 0.3} {
    break
  }
  set cell [add_tree_delay [get_pins clkbuf_0_ring_clock/A] $gap ring_tree_delay]
  puts "cts: $cell ahead of the ring tree"
}
delete_clock [get_clocks shift_probe]
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# Delay early port registers
# Give a main-tree port register more than 0.3 ns before the mean of the main
# tree a delay cell on its clock pin, and take the clock of one more than
# 0.35 ns late from above its buffer, in up to two rounds. Port budgets count from the
# mean clock arrival at the clock's registers, and each port register must lie
# within 0.5 ns of it. In routed top run 22 a scan chain's first register came
# 0.61 ns early at ss_100C_1v60. The registers are found along enabled timing
# arcs, because a path search from the scan inputs did not end in 40 minutes
# with scan_en free.
set ::port_registers {}
foreach pin [concat \
    [get_fanout -from [get_ports {cmd_trigger cmd_valid cmd_code[*] scan_in[*]}] -endpoints_only -flat -trace_arcs enabled] \
    [get_fanin -to [get_ports {scan_out[*]}] -startpoints_only -flat -trace_arcs enabled]] {
  set register [get_full_name [$pin instance]]/CLK
  if {$register in $::main_registers && $register ni $::port_registers} {
    lappend ::port_registers $register
  }
}
set port_delays 0
set port_hoists 0
set taken_up {}
for {set round 1} {$round <= 2} {incr round} {
  set port_mean [mean_arrival $::main_registers]
  set late {}
  foreach register $::port_registers {
    set offset [expr {[get_property [get_pins $register] arrival_max_rise] - $port_mean}]
    if {$offset < -0.3} {
      set location [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $register]]] getLocation]
      insert_buffer -load_pins [get_pins $register] -buffer_cell sky130_fd_sc_hd__clkdlybuf4s25_1 \
        -location [list [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]] \
        -buffer_name port_clock_delay -net_name port_clock_delay_net
      puts [format "cts: %s %.3f ns early, delayed" $register [expr {-$offset}]]
      incr port_delays
    } elseif {$offset > 0.35 && $register ni $taken_up} {
      lappend late $register
      puts [format "cts: %s %.3f ns late" $register $offset]
    }
  }

  # Take late registers' clocks from above their buffers
  # Move them after the timing queries, because a query between an edit and the
  # next parasitics estimate stops with EST-0104. A buffer left without loads
  # goes.
  foreach register $late {
    set leaf_net [get_nets -of_objects [get_pins $register]]
    set driver [get_cells -of_objects [get_pins -of_objects $leaf_net -filter "direction == output"]]
    if {[string match *clkbuf* [get_property $driver ref_name]]} {
      disconnect_pin $leaf_net [get_pins $register]
      connect_pin [get_nets -of_objects [get_pins [get_full_name $driver]/A]] [get_pins $register]
      lappend taken_up $register
      incr port_hoists
      if {[llength [get_pins -of_objects $leaf_net -filter "direction == input"]] == 0} {
        delete_instance $driver
        delete_net $leaf_net
      }
    }
  }
  estimate_parasitics -placement
}
set arrivals [lsort -real [lmap register $::port_registers {get_property [get_pins $register] arrival_max_rise}]]
puts [format "cts: %d port registers, %d delay cells, %d taken from above, now from %.3f to %.3f ns against a tree mean of %.3f ns" \
  [llength $::port_registers] $port_delays $port_hoists [lindex $arrivals 0] [lindex $arrivals end] [mean_arrival $::main_registers]]

# Connect and legalize the new cells
global_connect
detailed_placement

# Repair with the tree and trunks built
source $::env(PROJECT_ROOT)/flow/common/cts_post.tcl

# Report clock arrivals
# The partitions' internal insertion from their timing views is included, so the
# latest arrival stands for the flat one.
set latency_file $::env(REPORTS_DIR)/clock_latency_cts.rpt
puts "cts: clock arrivals in $latency_file"
report_clock_latency -include_internal_latency -digits 3 > $latency_file
set report [open $latency_file a]
puts $report "\nPartition clock pins (arrival and slew, ns)"
foreach pin [get_pins -of_objects $partitions -filter "name == clk || name == ring_clk"] {
  puts $report [format "%-24s %7.3f %7.3f" [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}
close $report
