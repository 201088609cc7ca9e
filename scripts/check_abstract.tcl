set failures 0
proc verdict {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}
proc give_up {message} {
  puts "FAIL inputs: $message"
  puts "abstract check: FAIL"
  exit 1
}
proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
proc first {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return ": [join [lrange $items 0 3] {; }][expr {[llength $items] > 4 ? " ..." : ""}]"
}
proc spot {box} {
  lassign $box x1 y1 x2 y2
  return "([microns $x1] [microns $y1]) ([microns $x2] [microns $y2])"
}

# inputs
foreach variable {ABSTRACT_CHECK_DEF ABSTRACT_CHECK_LEFS ABSTRACT_CHECK_LEF ABSTRACT_CHECK_SETUP} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    give_up "$variable is not set"
  }
}
set def_file $::env(ABSTRACT_CHECK_DEF)
set abstract_file $::env(ABSTRACT_CHECK_LEF)
foreach file [concat $::env(ABSTRACT_CHECK_LEFS) [list $def_file $abstract_file $::env(ABSTRACT_CHECK_SETUP)]] {
  if {![file readable $file]} {
    give_up "$file cannot be read"
  }
}

# the abstract is read as a library of its own, so its macro stands beside the routed block
if {[catch {
  foreach lef $::env(ABSTRACT_CHECK_LEFS) {
    read_lef $lef
  }
  read_def $def_file
  read_lef -library $abstract_file
} message]} {
  give_up "the LEFs or the DEF could not be read ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "no design in $def_file"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
if {$dbu != [$tech getDbUnitsPerMicron]} {
  give_up "the DEF has $dbu units to the micron and the LEFs [$tech getDbUnitsPerMicron]"
}
set design [$block getName]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set masters {}
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design]
  if {$found ne "NULL"} {
    lappend masters $found
  }
}
if {[llength $masters] != 1} {
  give_up "[llength $masters] macros named $design in the libraries read"
}
set master [lindex $masters 0]

set setup [open $::env(ABSTRACT_CHECK_SETUP)]
foreach line [split [read $setup] \n] {
  if {[regexp {^set (m7_(?:pitch|offset|width)) (\S+)$} $line -> name value]} {
    set $name $value
  }
}
close $setup
foreach name {m7_pitch m7_offset m7_width} {
  if {![info exists $name]} {
    give_up "$::env(ABSTRACT_CHECK_SETUP) sets no $name"
  }
}

# abstract shapes in the block's coordinates
proc abstract_box {box} {
  return [list [expr {[$box xMin] + [lindex $::die_box 0]}] [expr {[$box yMin] + [lindex $::die_box 1]}] \
    [expr {[$box xMax] + [lindex $::die_box 0]}] [expr {[$box yMax] + [lindex $::die_box 1]}]]
}
proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set abstract_pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [abstract_box $box]]
    }
  }
  dict set abstract_pins [$mterm getName] [list $mterm $shapes]
}
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [abstract_box $box]
}

set def_pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [box_of $box]]
    }
  }
  dict set def_pins [$bterm getName] [list $bterm $shapes]
}

# covered area: boxes binned on a coarse grid, then a sweep over the boxes that meet the one tested
set bin_width 2000
set bin_height 20000
proc bins {box} {
  lassign $box x1 y1 x2 y2
  set keys {}
  for {set i [expr {$x1 / $::bin_width}]} {$i <= max($x1, $x2 - 1) / $::bin_width} {incr i} {
    for {set j [expr {$y1 / $::bin_height}]} {$j <= max($y1, $y2 - 1) / $::bin_height} {incr j} {
      lappend keys $i,$j
    }
  }
  return $keys
}
proc cover_index {boxes} {
  set index {}
  foreach box $boxes {
    foreach key [bins $box] {
      dict lappend index $key $box
    }
  }
  return $index
}
proc uncovered {box index} {
  lassign $box x1 y1 x2 y2
  if {$x1 >= $x2 || $y1 >= $y2} {
    return ""
  }
  set candidates {}
  foreach key [bins $box] {
    if {![dict exists $index $key]} continue
    foreach other [dict get $index $key] {
      lassign $other a b c d
      if {$a >= $x2 || $c <= $x1 || $b >= $y2 || $d <= $y1} continue
      if {$a <= $x1 && $c >= $x2 && $b <= $y1 && $d >= $y2} {
        return ""
      }
      lappend candidates $other
    }
  }
  set edges [list $x1 $x2]
  foreach other $candidates {
    foreach x [list [lindex $other 0] [lindex $other 2]] {
      if {$x > $x1 && $x < $x2} {
        lappend edges $x
      }
    }
  }
  set edges [lsort -integer -unique $edges]
  for {set k 0} {$k < [llength $edges] - 1} {incr k} {
    set left [lindex $edges $k]
    set right [lindex $edges [expr {$k + 1}]]
    set spans {}
    foreach other $candidates {
      lassign $other a b c d
      if {$a <= $left && $c >= $right} {
        lappend spans [list $b $d]
      }
    }
    set reach $y1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $reach} break
      set reach [expr {max($reach, $high)}]
    }
    if {$reach < $y2} {
      return [list $left $reach]
    }
  }
  return ""
}

# size
verdict size [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
  "macro [microns [$master getWidth]] x [microns [$master getHeight]] um, die [microns [$die dx]] x [microns [$die dy]] um"

# pin names
set missing {}
set extra {}
foreach name [dict keys $def_pins] {
  if {![dict exists $abstract_pins $name]} {
    lappend missing $name
  }
}
foreach name [dict keys $abstract_pins] {
  if {![dict exists $def_pins $name]} {
    lappend extra $name
  }
}
verdict "pin names" [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
  "[dict size $abstract_pins] pins against [dict size $def_pins] ports, [llength $missing] missing[first $missing],\
  [llength $extra] not in the DEF[first $extra]"

set common {}
set signals {}
foreach name [dict keys $def_pins] {
  if {[dict exists $abstract_pins $name]} {
    lappend common $name
    if {[[lindex [dict get $def_pins $name] 0] getSigType] ni {POWER GROUND}} {
      lappend signals $name
    }
  }
}

# pin directions and use
set faults {}
foreach name $common {
  set bterm [lindex [dict get $def_pins $name] 0]
  set mterm [lindex [dict get $abstract_pins $name] 0]
  if {[$bterm getIoType] ne [$mterm getIoType] || [$bterm getSigType] ne [$mterm getSigType]} {
    lappend faults "$name [$mterm getIoType] [$mterm getSigType] for [$bterm getIoType] [$bterm getSigType]"
  }
}
verdict "pin use" [expr {[llength $faults] == 0}] "[llength $common] pins compared, [llength $faults] differ[first $faults]"

# signal pins: layer, edge and shape as the DEF places them
proc edge {box} {
  lassign $box x1 y1 x2 y2
  lassign $::die_box left bottom right top
  if {$x1 <= $left} {
    return west
  } elseif {$x2 >= $right} {
    return east
  } elseif {$y1 <= $bottom} {
    return south
  } elseif {$y2 >= $top} {
    return north
  }
  return core
}
set layer_faults {}
set edge_faults {}
set shape_faults {}
set edges {}
foreach name $signals {
  set def_shapes [lindex [dict get $def_pins $name] 1]
  set abstract_shapes [lindex [dict get $abstract_pins $name] 1]
  set def_layers [lsort -unique [lmap shape $def_shapes {lindex $shape 0}]]
  set abstract_layers [lsort -unique [lmap shape $abstract_shapes {lindex $shape 0}]]
  if {$def_layers ne $abstract_layers} {
    lappend layer_faults "$name on $abstract_layers for $def_layers"
  }
  set def_edges [lsort -unique [lmap shape $def_shapes {edge [lindex $shape 1]}]]
  set abstract_edges [lsort -unique [lmap shape $abstract_shapes {edge [lindex $shape 1]}]]
  if {$def_edges ne $abstract_edges} {
    lappend edge_faults "$name $abstract_edges for $def_edges"
  }
  foreach side $def_edges {
    dict incr edges $side
  }
  set def_boxes [lsort [lmap shape $def_shapes {lindex $shape 1}]]
  set abstract_boxes [lsort [lmap shape $abstract_shapes {lindex $shape 1}]]
  if {$def_boxes ne $abstract_boxes} {
    lappend shape_faults "$name at [join [lmap box $abstract_boxes {spot $box}]] for [join [lmap box $def_boxes {spot $box}]]"
  }
}
verdict "pin layer" [expr {[llength $layer_faults] == 0}] \
  "[llength $signals] signal pins, [llength $layer_faults] on another layer[first $layer_faults]"
verdict "pin edge" [expr {[llength $edge_faults] == 0}] \
  "[join [lmap {side count} $edges {list $count $side}] {, }], [llength $edge_faults] on another edge[first $edge_faults]"
verdict "pin shape" [expr {[llength $shape_faults] == 0}] \
  "[llength $signals] signal pins, [llength $shape_faults] with other shapes[first $shape_faults]"

# supply pins: ports on M8 and M9 over every strap of the net
set faults {}
set figures {}
foreach name [dict keys $def_pins] {
  set bterm [lindex [dict get $def_pins $name] 0]
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  if {![dict exists $abstract_pins $name]} {
    lappend faults "$name has no pin"
    continue
  }
  set ports {}
  foreach shape [lindex [dict get $abstract_pins $name] 1] {
    dict lappend ports [lindex $shape 0] [lindex $shape 1]
  }
  foreach layer {M8 M9} {
    set straps {}
    foreach swire [[$bterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend straps [box_of $box]
        }
      }
    }
    if {![dict exists $ports $layer]} {
      lappend faults "$name has no $layer port"
      continue
    }
    if {[llength $straps] == 0} {
      lappend faults "$name has no $layer straps in the DEF"
      continue
    }
    set index [cover_index [dict get $ports $layer]]
    foreach strap $straps {
      set hole [uncovered $strap $index]
      if {$hole ne ""} {
        lappend faults "$name $layer strap [spot $strap] open at ([microns [lindex $hole 0]] [microns [lindex $hole 1]])"
      }
    }
    lappend figures "$name $layer [llength $straps] straps in [llength [dict get $ports $layer]] port shapes"
  }
}
verdict "supply ports" [expr {[llength $faults] == 0 && [llength $figures] > 0}] \
  "[join $figures {, }], [llength $faults] faults[first $faults]"

# M1 to M6 closed over the outline
set faults {}
foreach layer {M1 M2 M3 M4 M5 M6} {
  if {![dict exists $obstructions $layer]} {
    lappend faults "$layer has no obstruction"
    continue
  }
  set hole [uncovered $die_box [cover_index [dict get $obstructions $layer]]]
  if {$hole ne ""} {
    lappend faults "$layer open at ([microns [lindex $hole 0]] [microns [lindex $hole 1]])"
  }
}
verdict "lower obstructions" [expr {[llength $faults] == 0}] "M1 to M6 over [spot $die_box], [llength $faults] open[first $faults]"

# reserved tracks: no M7 obstruction or pin on one or within the layer's spacing of it, over the whole height
set half [ord::microns_to_dbu [expr {$m7_width / 2}]]
set keep [expr {$half + [[$tech findLayer M7] getSpacing]}]
set step [ord::microns_to_dbu [expr {3 * $m7_pitch}]]
set first [ord::microns_to_dbu $m7_offset]
proc reserved_crossed {x1 x2} {
  set index [expr {($x1 - $::keep - $::first) / $::step + 1}]
  set center [expr {$::first + $index * $::step}]
  return [expr {$center - $::keep < $x2 ? $center : ""}]
}
set m7_obstructions [expr {[dict exists $obstructions M7] ? [dict get $obstructions M7] : {}}]
set m7_pins {}
dict for {name pin} $abstract_pins {
  foreach shape [lindex $pin 1] {
    if {[lindex $shape 0] eq "M7"} {
      lappend m7_pins [lindex $shape 1]
    }
  }
}
set faults {}
foreach {kind boxes} [list obstruction $m7_obstructions pin $m7_pins] {
  foreach box $boxes {
    set center [reserved_crossed [lindex $box 0] [lindex $box 2]]
    if {$center ne ""} {
      lappend faults "$kind [spot $box] on the track at [microns $center]"
    }
  }
}
set tracks 0
for {set center $first} {$center < [$die xMax]} {incr center $step} {
  incr tracks
}
verdict "reserved tracks" [expr {[llength $faults] == 0 && $tracks > 0}] \
  "$tracks tracks from [microns $first] um every [microns $step] um, [llength $m7_obstructions] obstructions and\
  [llength $m7_pins] pins on M7, [llength $faults] on a track[first $faults]"

# every M7 shape of the routed top: wires, vias, straps, pins and any cell geometry
set m7 [$tech findLayer M7]
set via_boxes {}
proc via_boxes {via} {
  if {![dict exists $::via_boxes $via]} {
    set boxes {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $::m7} {
        lappend boxes [box_of $box]
      }
    }
    dict set ::via_boxes $via $boxes
  }
  return [dict get $::via_boxes $via]
}
proc placed {boxes x y} {
  return [lmap box $boxes {
    lassign $box x1 y1 x2 y2
    list [expr {$x1 + $x}] [expr {$y1 + $y}] [expr {$x2 + $x}] [expr {$y2 + $y}]
  }]
}
set shapes {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes {*}[placed [via_boxes $via] {*}[$box getViaXY]]
      } elseif {[$box getTechLayer] eq $m7} {
        lappend shapes [box_of $box]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  odb::dbWirePathItr_begin $paths $wire
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes {*}[placed [via_boxes $via] {*}[$shape getViaXY]]
      } elseif {[$shape getTechLayer] eq $m7} {
        lappend shapes [box_of $shape]
      }
    }
  }
}

# the wire path iterator leaves out RECT patches, and their deltas have no Tcl binding, so they come from the text
set channel [open $def_file]
set text [read $channel]
close $channel
if {![regexp -indices {\nNETS \d+ ;.*?\nEND NETS} $text section]} {
  give_up "no NETS section in $def_file"
}
set nets_text [string range $text {*}$section]
unset text
set patches [regexp -all -inline \
  {(\S+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) (?:MASK \d+ )?RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $nets_text]
set rect_count [regexp -all {\sRECT\s} $nets_text]
if {[llength $patches] / 8 != $rect_count} {
  give_up "[expr {[llength $patches] / 8}] of $rect_count RECT patches in $def_file are read"
}
set patch_count 0
foreach {match layer x y x1 y1 x2 y2} $patches {
  if {$layer eq "M7"} {
    lappend shapes [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    incr patch_count
  }
}
unset nets_text

dict for {name pin} $def_pins {
  foreach shape [lindex $pin 1] {
    if {[lindex $shape 0] eq "M7"} {
      lappend shapes [lindex $shape 1]
    }
  }
}
set cell_shapes 0
foreach lib [[ord::get_db] getLibs] {
  foreach cell [$lib getMasters] {
    if {$cell eq $master} continue
    set boxes {}
    foreach box [$cell getObstructions] {
      if {[$box getTechLayer] eq $m7} {
        lappend boxes [box_of $box]
      }
    }
    foreach mterm [$cell getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $m7} {
            lappend boxes [box_of $box]
          }
        }
      }
    }
    if {[llength $boxes]} {
      dict set cell_boxes $cell $boxes
    }
  }
}
if {[info exists cell_boxes]} {
  foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {![dict exists $cell_boxes $cell]} continue
    set transform [$inst getTransform]
    foreach box [dict get $cell_boxes $cell] {
      set rect [odb::Rect]
      $rect init {*}$box
      $transform apply $rect
      lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      incr cell_shapes
    }
  }
}

set index [cover_index [concat $m7_obstructions $m7_pins]]
set faults {}
foreach box [lsort -unique $shapes] {
  set hole [uncovered $box $index]
  if {$hole ne ""} {
    lappend faults "[spot $box] open at ([microns [lindex $hole 0]] [microns [lindex $hole 1]])"
  }
}
verdict "M7 obstructions" [expr {[llength $faults] == 0 && [llength $m7_obstructions] > 0}] \
  "[llength $shapes] M7 shapes of the top ($patch_count patches, $cell_shapes in cells) against [llength $m7_obstructions]\
  obstructions and [llength $m7_pins] pins, [llength $faults] not covered[first $faults]"

puts "abstract check: [expr {$failures ? "FAIL" : "PASS"}]"
if {$failures} {
  exit 1
}
