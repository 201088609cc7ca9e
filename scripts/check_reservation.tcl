foreach lef $::env(RESERVATION_LEFS) {
  read_lef $lef
}
read_def $::env(RESERVATION_DEF)

# track figures from the top's flow
set setup [open flow/compactor/setup.tcl]
foreach line [split [read $setup] \n] {
  if {[regexp {^set (m7_(?:pitch|offset|width)) (\S+)$} $line -> name value]} {
    set $name $value
  }
}
close $setup

# reserved tracks, walked with odb's wire path iterator
set block [ord::get_db_block]
set die [$block getDieArea]
set half [ord::microns_to_dbu [expr {$m7_width / 2}]]
set keep [expr {$half + [[[ord::get_db_tech] findLayer M7] getSpacing]}]
set step [ord::microns_to_dbu [expr {3 * $m7_pitch}]]
set first [ord::microns_to_dbu $m7_offset]

proc reserved_overlap {x_min x_max} {
  set index [expr {int(ceil(double($x_min - $::keep - $::first) / $::step))}]
  set center [expr {$::first + $index * $::step}]
  return [expr {$center - $::keep < $x_max && $center + $::keep > $x_min}]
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
set checked 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      incr checked
      if {[reserved_overlap [$box xMin] [$box xMax]]} { lappend faults "strap of [$net getName] at [ord::dbu_to_microns [$box xMin]]" }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  odb::dbWirePathItr_begin $paths $wire
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} continue
      incr checked
      if {[reserved_overlap [$shape xMin] [$shape xMax]]} { lappend faults "wire of [$net getName] at [ord::dbu_to_microns [$shape xMin]]" }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M7"} continue
      incr checked
      if {[reserved_overlap [$box xMin] [$box xMax]]} { lappend faults "pin [$bterm getName] at [ord::dbu_to_microns [$box xMin]]" }
    }
  }
}

puts "reserved tracks: $missing without a blockage, [llength $faults] shapes on them of $checked on M7 [lrange $faults 0 4]"
if {$missing || [llength $faults] || !$checked} {
  exit 1
}
