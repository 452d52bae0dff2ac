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
