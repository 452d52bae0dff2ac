# Wire demand by unit

# Read the database
puts "wires: reading $::env(REPORT_ODB)"
read_db $::env(REPORT_ODB)
set block [ord::get_db_block]

# Sum half-perimeters by driver unit
# Repair and hold buffers count under their name prefix, and nets driven from a
# port under "port".
set total 0.0
set count [dict create]
set sum [dict create]
set long [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }

  # Measure the net's half-perimeter
  set xs {}
  set ys {}
  set unit port
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      if {[regexp {^(?:g_column\\?\[\d+\\?\]\.)?(u_[a-z_]+)} $driver -> unit]} {
      } elseif {[regexp {^([a-z_]+?)[0-9]+$} $driver -> prefix]} {
        set unit "$prefix (buffers)"
      } else {
        set unit "partition logic"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set length [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
  dict incr count $unit
  if {![dict exists $sum $unit]} {
    dict set sum $unit 0.0
    dict set long $unit 0
  }
  dict set sum $unit [expr {[dict get $sum $unit] + $length}]
  if {$length > 300} {
    dict incr long $unit
  }
  set total [expr {$total + $length}]
}

# Report the units, largest first
set units [lsort -real -decreasing -stride 2 -index 1 $sum]
puts [format "%-28s %7s %12s %7s %10s" unit nets "length (um)" share "over 300"]
foreach {unit length} $units {
  puts [format "%-28s %7d %12.0f %6.1f%% %10d" $unit [dict get $count $unit] $length [expr {100.0 * $length / $total}] [dict get $long $unit]]
}
puts [format "%-28s %7s %12.0f" total "" $total]
