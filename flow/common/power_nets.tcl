# Connectivity for the power breakdown

# Read the routed block
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set out [open $::env(POWER_OUT)/connectivity.tsv w]

# Sum a net's routed wire, vias aside
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set total 0
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set rect [$shape cget -shape]
      if {[$rect isVia]} {
        continue
      }
      set box [$rect getBox]
      set total [expr {$total + max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    }
  }
  return [expr {$total / double([[$net getBlock] getDbUnitsPerMicron])}]
}

# Write each instance's pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out [join [list pin [$inst getName] [$master getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]] \t]
  }
}

# Write each signal net with its routed length and ports
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set length [format %.1f [wire_length $net]]
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  puts $out [join [list net [$net getName] [$net getSigType] $length [join $ports ,]] \t]
}
close $out
puts "power nets: wrote $::env(POWER_OUT)/connectivity.tsv"
