proc band_cut_report {file overflow_file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set cut [expr {([$die xMin] + [$die xMax]) / 2}]

  set band_low [$die yMin]
  set band_high [$die yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getMaster] getName] eq "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$die yMin]} {
      set band_low [expr {max($band_low, [$box yMax])}]
    } else {
      set band_high [expr {min($band_high, [$box yMin])}]
    }
  }
  if {$band_low >= $band_high} {
    error "band cut: no band between the banks"
  }

  # crossing nets by layer
  set crossing [dict create]
  set nets [dict create]
  set guided 0
  foreach net [$block getNets] {
    set guides [$net getGuides]
    if {[llength $guides] > 0} {
      incr guided
    }
    foreach guide $guides {
      set box [$guide getBox]
      if {[$box xMin] < $cut && [$box xMax] > $cut && [$box yMax] > $band_low && [$box yMin] < $band_high} {
        dict set crossing [[$guide getLayer] getName] [$net getName] 1
        dict set nets [$net getName] 1
      }
    }
  }
  if {$guided == 0} {
    error "band cut: the database holds no global routes"
  }

  set out [open $file w]
  puts $out [format "band %.3f to %.3f um, cut at x = %.3f um" [ord::dbu_to_microns $band_low] \
    [ord::dbu_to_microns $band_high] [ord::dbu_to_microns $cut]]
  puts $out [format "%-8s %8s %8s %8s" layer nets tracks use]
  set all_tracks 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL" || [$layer getRoutingLevel] > 7} continue
    set name [$layer getName]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} continue
    set tracks 0
    foreach y [$grid getGridY] {
      if {$y > $band_low && $y < $band_high} {
        incr tracks
      }
    }
    set count [expr {[dict exists $crossing $name] ? [dict size [dict get $crossing $name]] : 0}]
    incr all_tracks $tracks
    puts $out [format "%-8s %8d %8d %7.1f%%" $name $count $tracks [expr {$tracks ? 100.0 * $count / $tracks : 0}]]
  }
  puts $out [format "%-8s %8d %8d %7.1f%%" nets [dict size $nets] $all_tracks [expr {100.0 * [dict size $nets] / $all_tracks}]]

  # overflow near the cut
  set reach [ord::microns_to_dbu 20.0]
  set near 0
  set in_band 0
  set in [open $overflow_file]
  foreach {all x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $in]] {
    set x [ord::microns_to_dbu [expr {($x1 + $x2) / 2}]]
    set y [ord::microns_to_dbu [expr {($y1 + $y2) / 2}]]
    if {$y > $band_low && $y < $band_high} {
      incr in_band
      if {abs($x - $cut) <= $reach} {
        incr near
      }
    }
  }
  close $in
  puts $out "overflowed routing cells: $in_band in the band, $near of them within 20 um of the cut"

  # south edge pins
  set south [dict create]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] == [$die yMin]} {
          dict incr south [[$box getTechLayer] getName]
        }
      }
    }
  }
  dict for {layer count} $south {
    puts $out "south edge pins on $layer: $count"
  }
  close $out
}
