# Metal-only ECO on spare cells

source $::env(ECO_PATCH)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set reach [ord::microns_to_dbu $::env(ECO_REACH_UM)]
set_thread_count $::env(ECO_THREADS)

proc fail {message} {
  puts "metal eco: FAILED: $message"
  exit 1
}

# Find a cell by its netlist name
# The database keeps the brackets of flattened names escaped.
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    fail "$name is not in the released database"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {first second} {
  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  expr {hypot($x1 - $x2, $y1 - $y2)}
}

# Note every cell's master and place
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "metal eco: [dict size $cells] cells in [file tail $::env(ECO_START)]"

# Find the free spares
# A spare is free while each of its inputs is on its own cluster's tie nets and
# its output is open.
set free {}
set counts {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_(.+)_[0-9]+$} [$inst getName] -> cluster type] || $type eq "tie"} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ni [list spare_${cluster}_low spare_${cluster}_high]} {
        set tied 0
      }
    } elseif {$net ne "NULL"} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $type $inst
  }
}
dict for {type spares} $free {
  lappend counts "[llength $spares] $type"
}
if {[llength $counts] == 0} {
  fail "the released database has no free spare cells"
}
puts "metal eco: free spares: [join $counts {, }]"

# Find the nearest spare of some types in a pool
proc nearest {pool types target} {
  set best [list "" inf ""]
  foreach type $types {
    if {![dict exists $pool $type]} {
      continue
    }
    foreach spare [dict get $pool $type] {
      set spare_distance [distance $spare $target]
      if {$spare_distance < [lindex $best 1]} {
        set best [list $spare $spare_distance $type]
      }
    }
  }
  return $best
}

# Assign a cone's gates to the nearest free spares of their types
# An inverter with no inv_2 in reach goes on a NAND or NOR gate with both inputs
# joined, because a cluster holds a single inv_2.
proc assign_gates {gates target} {
  global free reach
  set pool $free
  set placed {}
  foreach gate $gates {
    lassign $gate number type
    lassign [nearest $pool $type $target] best best_distance best_type
    if {$type eq "inv_2" && ($best eq "" || $best_distance > $reach)} {
      lassign [nearest $pool {nand2_1 nor2_1} $target] best best_distance best_type
    }
    if {$best eq ""} {
      return [list error "no free $type is left for gate $number"]
    }
    set microns [format %.1f [ord::dbu_to_microns [expr {round($best_distance)}]]]
    if {$best_distance > $reach} {
      return [list error "the nearest free $type for gate $number ([$best getName]) is $microns um away, beyond the $::env(ECO_REACH_UM) um reach"]
    }
    dict set pool $best_type [lsearch -all -inline -not -exact [dict get $pool $best_type] $best]
    lappend placed [list $number $type $best $best_type $microns]
  }
  set free $pool
  return [list ok $placed]
}

# Choose each register's first mapping that fits
set report [open $::env(ECO_REPORTS)/spares.tsv w]
puts $report "register\tgate\ttype\tspare\tdistance_um"
set assigned {}
set plan {}
foreach endpoint $eco_patch {
  lassign $endpoint register pin alternatives
  set target [find_inst $register]
  set misses {}
  set chosen ""
  foreach alternative $alternatives {
    lassign $alternative source gates
    lassign [assign_gates $gates $target] status result
    if {$status eq "ok"} {
      set chosen $alternative
      break
    }
    lappend misses "mapping [expr {[llength $misses] + 1}]: $result"
  }
  if {$chosen eq ""} {
    fail "$register cannot be mapped onto free spares in reach; [join $misses {; }]"
  }
  foreach miss $misses {
    puts "metal eco: $register, $miss"
  }
  foreach gate $result {
    lassign $gate number type spare spare_type microns
    dict set assigned $number $spare
    puts $report "$register\t$number\t$spare_type\t[$spare getName]\t$microns"
    puts "metal eco: gate $number ($type) of $register on [$spare getName], $microns um away"
  }
  lappend plan [list $register $pin {*}$chosen]
}
close $report
set eco_patch $plan

# Count the released layout's antenna violations
set released_violations [check_antennas -report_file $::env(ECO_REPORTS)/released_antennas.log]

# Start an incremental route
source $::env(PROJECT_ROOT)/flow/colgroup/route_pre.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -start_incremental

# Give each used spare an output net
set touched {}
set held {}
set outputs {}
foreach endpoint $eco_patch {
  foreach gate [lindex $endpoint 3] {
    lassign $gate number type output
    set spare [dict get $assigned $number]
    $spare setDoNotTouch 0
    set net [odb::dbNet_create $block "eco_net_$number"]
    [$spare findITerm $output] connect $net
    dict set outputs $number $net
    lappend touched $net
  }
}

# Note a changed net and lift its dont_touch
proc release {net} {
  global touched held
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held $net
  }
  lappend touched $net
}

# Look up the net of a source
# A constant comes from the tie cell of the cluster that reads it.
proc source_net {reference cluster} {
  global block outputs
  lassign $reference kind name pin
  switch -- $kind {
    gate {
      return [dict get $outputs $name]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    pin {
      set iterm [[find_inst $name] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_net_[string map {/ _} $name]_$pin"]
        $iterm connect $net
      }
    }
    const {
      set net [$block findNet [expr {$name ? "spare_${cluster}_high" : "spare_${cluster}_low"}]]
    }
  }
  release $net
  return $net
}

# Move spare inputs from the tie nets to the cone
foreach endpoint $eco_patch {
  foreach gate [lindex $endpoint 3] {
    lassign $gate number type output inputs
    set spare [dict get $assigned $number]
    regexp {^spare_([0-9]+)_} [$spare getName] -> cluster
    if {$type eq "inv_2" && ![string match *_inv_2_* [$spare getName]]} {
      set inputs [list A [lindex $inputs 1] B [lindex $inputs 1]]
    }
    foreach {pin reference} $inputs {
      set iterm [$spare findITerm $pin]
      release [$iterm getNet]
      $iterm disconnect
      $iterm connect [source_net $reference $cluster]
    }
  }
}

# Move each register input to its new cone
foreach endpoint $eco_patch {
  lassign $endpoint register pin reference gates
  set inst [find_inst $register]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set cluster ""
  if {[lindex $reference 0] eq "const"} {
    set nearest [lindex [lsort -real -index 1 [lmap tie [$block getInsts] {
      if {![string match spare_*_tie [$tie getName]]} continue
      list $tie [distance $tie $inst]
    }]] 0 0]
    regexp {^spare_([0-9]+)_} [$nearest getName] -> cluster
  }
  set net [source_net $reference $cluster]
  release $old
  $iterm disconnect
  $iterm connect $net
  puts "metal eco: $register/$pin moved from [$old getName] to [$net getName]"
}

# Route the changed nets again
# Nets that were dont_touch, the tie nets among them, get it back after routing,
# because the spares left on them stay spares.
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set names [lsort [lmap net $touched {$net getName}]]
puts "metal eco: [llength $touched] nets rerouted: [join $names { }]"
set rerouted [open $::env(ECO_REPORTS)/nets.txt w]
puts $rerouted [join $names \n]
close $rerouted
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -output_maze $::env(ECO_REPORTS)/eco_maze.log \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
foreach net [lsort -unique $held] {
  $net setDoNotTouch 1
}

# Check that no cell was added, moved, resized or removed
set changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    puts "metal eco: cell $name was added"
    incr changes
    continue
  }
  if {[dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    puts "metal eco: cell $name was moved or resized"
    incr changes
  }
  dict unset cells $name
}
foreach name [dict keys $cells] {
  puts "metal eco: cell $name was removed"
  incr changes
}
if {$changes} {
  fail "$changes cells differ from the released database"
}

# Check routing and antennas
set violations [check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log]
set open 0
foreach net $touched {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "metal eco: net [$net getName] has no wire"
    incr open
  }
}
if {$open} {
  fail "$open changed nets were left unrouted"
}
proc antenna_nets {path} {
  set handle [open $path]
  set matches [regexp -all -inline -line {^Net: (\S+)} [read $handle]]
  close $handle
  return [lsort -unique [lmap {match net} $matches {set net}]]
}
set added [lmap net [antenna_nets $::env(ECO_REPORTS)/eco_antennas.log] {
  if {$net in [antenna_nets $::env(ECO_REPORTS)/released_antennas.log]} continue
  set net
}]
puts "metal eco: antenna violations: $released_violations in the released layout, $violations after the ECO"
if {[llength $added]} {
  fail "the ECO adds antenna violations on [join $added {, }]"
}

write_db $::env(ECO_OUT)
puts "metal eco: [llength $eco_patch] registers, [dict size $assigned] spares, written to $::env(ECO_OUT)"
