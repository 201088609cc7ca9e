# reserved M7 tracks, with the layer's spacing on both sides
set block [ord::get_db_block]
set die [$block getDieArea]
set half [ord::microns_to_dbu [expr {$m7_width / 2}]]
set keep [expr {$half + [[[ord::get_db_tech] findLayer M7] getSpacing]}]
set step [ord::microns_to_dbu [expr {3 * $m7_pitch}]]
set first [ord::microns_to_dbu $m7_offset]

proc reserved_overlap {x_min x_max} {
  upvar first first step step keep keep
  set index [expr {int(ceil(double($x_min - $keep - $first) / $step))}]
  set center [expr {$first + $index * $step}]
  return [expr {$center - $keep < $x_max && $center + $keep > $x_min}]
}

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} continue
  dict set blocked [expr {[$box xMin] + $half}] 1
}
set missing 0
for {set center $first} {$center < [$die xMax]} {incr center $step} {
  if {![dict exists $blocked $center]} { incr missing }
}

set faults {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      if {[reserved_overlap [$box xMin] [$box xMax]]} { lappend faults "strap of [$net getName] at [ord::dbu_to_microns [$box xMin]]" }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} continue
    if {[reserved_overlap [$shape xMin] [$shape xMax]]} { lappend faults "wire of [$net getName] at [ord::dbu_to_microns [$shape xMin]]" }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M7"} continue
      if {[reserved_overlap [$box xMin] [$box xMax]]} { lappend faults "pin [$bterm getName] at [ord::dbu_to_microns [$box xMin]]" }
    }
  }
}

puts "reserved tracks: $missing without a blockage, [llength $faults] shapes on them"
if {$missing || [llength $faults]} {
  error "reserved M7 tracks are used: [lrange $faults 0 9]"
}
