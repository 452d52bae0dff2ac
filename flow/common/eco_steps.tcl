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
# the span itself. Antenna diodes do not count as loads. A middle over a macro
# or a hard blockage is moved along the line, first towards the farthest load
# and then towards the driver, to the first point on a row, because the
# legalizer would otherwise take the nearest free site (214 um aside, beside an
# SRAM, in depth-4 top run 2). With no such point the middle stands.
proc span_middle {net driver} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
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
  lassign $farthest load_x load_y
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend macros [$blockage getBBox]
    }
  }
  set fractions {}
  for {set step 0} {$step <= 40} {incr step} {
    lappend fractions [expr {0.5 + $step / 100.0}]
  }
  for {set step 1} {$step <= 40} {incr step} {
    lappend fractions [expr {0.5 - $step / 100.0}]
  }
  set point [list [expr {($driver_x + $load_x) / 2.0}] [expr {($driver_y + $load_y) / 2.0}]]
  foreach fraction $fractions {
    set x [expr {$driver_x + $fraction * ($load_x - $driver_x)}]
    set y [expr {$driver_y + $fraction * ($load_y - $driver_y)}]
    if {[placeable $block $macros $x $y]} {
      set point [list $x $y]
      break
    }
  }
  lassign $point x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$farthest_distance / double($dbu)}]]
}

# Tell whether a cell can stand at a point
# The point must lie on a row and outside every macro and hard blockage.
proc placeable {block macros x y} {
  foreach box $macros {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 0
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Find the nets of pins to route again
# An incremental detailed route of a routed database can stop with DRT-1231 on
# a pin that no edit touched, whose wire from the routing stage was kept
# (depth-4 top run 2, a flop's RESET_B). The stage then runs again with the pin
# in ECO_REROUTE_PINS, and its net loses its wire with the changed nets. A
# second try in the same session left 3,837 violations, so it starts afresh.
proc reroute_pin_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set pins [expr {[info exists ::env(ECO_REROUTE_PINS)] ? $::env(ECO_REROUTE_PINS) : ""}]
  foreach pin [split [string trim $pins]] {
    if {$pin eq ""} {
      continue
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: instance of $pin is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: $pin has no net"
    }
    puts "eco: [[$iterm getNet] getName] routed again for $pin"
    lappend nets [$iterm getNet]
  }
  return $nets
}
