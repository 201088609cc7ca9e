# spare cell groups, placed after global placement and before the chains are stitched

# one group: kind, count, master, tie of its inputs
set spare_group_cells {
  flop  2 SDFHx1_ASAP7_75t_L  lo
  nand2 4 NAND2x1_ASAP7_75t_L lo
  nor2  4 NOR2x1_ASAP7_75t_L  hi
  inv   2 INVx1_ASAP7_75t_L   lo
  aoi22 1 AOI22x1_ASAP7_75t_L lo
  oai22 1 OAI22x1_ASAP7_75t_L hi
  xor2  1 XOR2x1_ASAP7_75t_L  lo
  buf   1 BUFx2_ASAP7_75t_L   lo
}
set spare_tie_masters {lo TIELOx1_ASAP7_75t_L hi TIEHIx1_ASAP7_75t_L}
set spare_tie_pins {lo L hi H}

# group centres on a grid of a box, in microns
proc spare_grid {x0 y0 x1 y1 columns rows} {
  set centres {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
  return $centres
}

# boxes that no spare may cover: fixed cells, macros with their halo, hard blockages
proc spare_blocked_boxes {halo} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} {
      continue
    }
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [[$blockage getBBox] getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_span_free {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# Each group is two abutted rows of cells, put at the place nearest its planned centre where both rows are clear of
# fixed cells, macros with their halo and hard blockages.
proc place_spare_group {group centre clock_nets boxes_name} {
  upvar $boxes_name boxes
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set scan_enable [[$block findBTerm $::scan_enable_port] getNet]

  # cells of the group, ties first
  set cells {}
  dict for {tie master} $::spare_tie_masters {
    lappend cells [list spare_${group}_tie$tie $master]
  }
  foreach {kind count master tie} $::spare_group_cells {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list spare_${group}_${kind}_$index $master]
    }
  }

  # split into two rows of about equal width
  set total 0
  foreach cell $cells {
    incr total [[$db findMaster [lindex $cell 1]] getWidth]
  }
  set rows_of_cells {{} {}}
  set widths {0 0}
  set filled 0
  foreach cell $cells {
    set width [[$db findMaster [lindex $cell 1]] getWidth]
    set side [expr {$filled + $width / 2 <= $total / 2 ? 0 : 1}]
    lset rows_of_cells $side [concat [lindex $rows_of_cells $side] [list $cell]]
    lset widths $side [expr {[lindex $widths $side] + $width}]
    incr filled $width
  }
  set span [expr {max([lindex $widths 0], [lindex $widths 1])}]

  # row segments by their lower edge; macros split the rows
  set segments {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    dict lappend segments $row_y [list $row_x [expr {$row_x + [$row getSiteCount] * $site_width}] $row]
  }
  set heights [lsort -integer [dict keys $segments]]
  lassign $centre centre_x centre_y
  set want_x [expr {round($centre_x * $dbu) - $span / 2}]
  set want_y [expr {round($centre_y * $dbu) - $row_height}]

  # Row pairs are tried outward from the planned centre. In each pair the free stretches common to both rows are
  # found, and the nearest place in them that holds the wider row of the group is kept.
  set order {}
  for {set index 0} {$index < [llength $heights] - 1} {incr index} {
    lappend order [list $index [expr {abs([lindex $heights $index] - $want_y)}]]
  }
  set best {}
  set best_distance 1e18
  foreach item [lsort -integer -index 1 $order] {
    lassign $item index row_distance
    if {$row_distance >= $best_distance} {
      break
    }
    set lower_y [lindex $heights $index]
    set upper_y [lindex $heights [expr {$index + 1}]]
    if {$upper_y - $lower_y != $row_height} {
      continue
    }
    set blocked {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $lower_y + 2 * $row_height && $lower_y < $by1} {
        lappend blocked [list $bx0 $bx1]
      }
    }
    foreach lower [dict get $segments $lower_y] {
      foreach upper [dict get $segments $upper_y] {
        set from [expr {max([lindex $lower 0], [lindex $upper 0], [$core xMin])}]
        set to [expr {min([lindex $lower 1], [lindex $upper 1], [$core xMax])}]
        set site_origin [lindex $lower 0]
        # free stretches of this overlap
        set stretches [list [list $from $to]]
        foreach cut $blocked {
          lassign $cut cut_from cut_to
          set next {}
          foreach stretch $stretches {
            lassign $stretch a b
            if {$cut_to <= $a || $cut_from >= $b} {
              lappend next $stretch
              continue
            }
            if {$cut_from > $a} {
              lappend next [list $a $cut_from]
            }
            if {$cut_to < $b} {
              lappend next [list $cut_to $b]
            }
          }
          set stretches $next
        }
        foreach stretch $stretches {
          lassign $stretch a b
          set low [expr {$site_origin + (($a - $site_origin + $site_width - 1) / $site_width) * $site_width}]
          set high [expr {$site_origin + (($b - $span - $site_origin) / $site_width) * $site_width}]
          if {$high < $low} {
            continue
          }
          set x [expr {$site_origin + (($want_x - $site_origin) / $site_width) * $site_width}]
          set x [expr {min(max($x, $low), $high)}]
          set distance [expr {hypot($x - $want_x, $lower_y - $want_y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $x $lower_y [lindex $lower 2] [lindex $upper 2]]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no place for group $group near $centre"
  }
  lassign $best x row_y lower_row upper_row

  # place and connect
  set tie_nets {}
  dict for {tie master} $::spare_tie_masters {
    dict set tie_nets $tie [odb::dbNet_create $block spare_${group}_tie${tie}_net]
  }
  set placed {}
  foreach side {0 1} row [list $lower_row $upper_row] {
    set cell_x $x
    set cell_y [lindex [$row getOrigin] 1]
    foreach cell [lindex $rows_of_cells $side] {
      lassign $cell name master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $cell_x $cell_y
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      lappend placed $inst
    }
  }
  foreach inst $placed {
    set name [$inst getName]
    if {[regexp {_tie(lo|hi)$} $name -> tie]} {
      [$inst findITerm [dict get $::spare_tie_pins $tie]] connect [dict get $tie_nets $tie]
      $inst setDoNotTouch 1
      continue
    }
    foreach {kind count master tie} $::spare_group_cells {
      if {[string match spare_${group}_${kind}_* $name]} {
        break
      }
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch [$mterm getName] {
        CLK { $iterm connect [lindex $clock_nets [string index $name end]] }
        SE { $iterm connect $scan_enable }
        SI { }
        default { $iterm connect [dict get $tie_nets $tie] }
      }
    }
    # gates kept from repair; flops stay free, because the tree builder stops on a flop that is dont_touch
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  lappend boxes [list $x $row_y [expr {$x + $span}] [expr {$row_y + 2 * $row_height}]]
  return [list [expr {($x + $span / 2.0) / $dbu}] [expr {($row_y + $row_height) / double($dbu)}]]
}

# The two flops of a group take the clocks of the registers within reach of its centre: one each where both clocks
# have registers there, so that a fix in either domain finds a flop nearby, else both the one clock.
proc spare_group_clocks {centre reach clocks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $centre centre_x centre_y
  set counts {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm SI] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {hypot($x / double($dbu) - $centre_x, $y / double($dbu) - $centre_y) > $reach} {
      continue
    }
    dict incr counts [clock_root $clock_pin]
  }
  set present {}
  foreach clock $clocks {
    if {[dict exists $counts $clock] && [dict get $counts $clock] >= $::spare_clock_registers} {
      lappend present [list $clock [dict get $counts $clock]]
    }
  }
  set present [lmap item [lsort -integer -decreasing -index 1 $present] { lindex $item 0 }]
  if {[llength $present] == 0} {
    set present [list [lindex $clocks 0]]
  }
  return [list [lindex $present 0] [lindex $present end]]
}

# every group of a level, and the list of spares for the hand-off and the ECO stage
proc insert_spare_groups {centres clocks reach halo list_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [spare_blocked_boxes [expr {round($halo * $dbu)}]]
  set out [open $list_file w]
  puts $out "# instance master group x y (um, lower left), then each group: group planned_x planned_y placed_x placed_y clock"
  set group 0
  set summary {}
  foreach centre $centres {
    set group_clocks [spare_group_clocks $centre $reach $clocks]
    set clock_nets [lmap clock $group_clocks { [$block findBTerm $clock] getNet }]
    set placed [place_spare_group $group $centre $clock_nets boxes]
    lappend summary [format "group %d %.3f %.3f %.3f %.3f %s" $group {*}$centre {*}$placed [join $group_clocks ,]]
    incr group
  }
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
      lassign [$inst getLocation] x y
      puts $out [format "%s %s %d %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $index \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  foreach line $summary {
    puts $out $line
  }
  close $out
  global_connect
  puts "spares: $group groups placed, listed in $list_file"
}
