# Top detailed routing finish

# Repair antennas in rounds
source $::env(PROJECT_ROOT)/flow/common/antenna_rounds.tcl

# Wire the pad nets on met5
# Draw a straight met5 wire from each reference clock and link pin up to the
# middle of its macro pin. The pins overlap their macro pins on met5, so the
# router leaves these nets without wire, and the flow counts them as unrouted.
set block [ord::get_db_block]
set met5 [[ord::get_db_tech] findLayer met5]
set serializer [$block findInst u_serializer]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(ref_clk|link_[pn]\[\d+\])$} $name]} {
    continue
  }
  set net [$bterm getNet]
  if {[$net getWire] ne "NULL"} {
    continue
  }
  set macro_pin [[$serializer findITerm $name] getBBox]
  set x [expr {([$macro_pin xMin] + [$macro_pin xMax]) / 2}]
  set y_top [expr {([$macro_pin yMin] + [$macro_pin yMax]) / 2}]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $met5 ROUTED
  $encoder addPoint $x [ord::microns_to_dbu 0.8]
  $encoder addPoint $x $y_top
  $encoder end
  puts "route: $name wired on met5 up to the serializer"
}

# List any signal net still without wire
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    puts "route: [$net getName] has no wire"
  }
}
