# ECO steps on a routed database

# Legalize the changed cells only
proc place_changed_cells {placed changed} {
  foreach inst $placed {
    if {$inst ni $changed} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_connect
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Connect every supply pin
# Lift dont_touch around global_connect, because it passes over cells that are
# dont_touch.
proc connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# Find the middle of a net's span
# Give the point halfway from the driver to the farthest load, in microns, and
# the span itself. Antenna diodes do not count as loads.
proc span_middle {net driver} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$driver getAvgXY] - driver_x driver_y
  set farthest [list $driver_x $driver_y]
  set farthest_distance -1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match *diode* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $farthest_distance} {
      set farthest_distance $distance
      set farthest [list $x $y]
    }
  }
  return [list [expr {($driver_x + [lindex $farthest 0]) / 2.0 / $dbu}] [expr {($driver_y + [lindex $farthest 1]) / 2.0 / $dbu}] \
    [expr {$farthest_distance / double($dbu)}]]
}
