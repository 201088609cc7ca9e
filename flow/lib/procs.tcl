proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  puts "saved $name"
}

proc design_area_figures {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getName] in $::filler_cells} {
      continue
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
  return [list cells $cells slvt_cells $slvt cell_area $cell_area tap_area $tap_area macro_area $macro_area \
    core_area $core_area utilization $utilization]
}

proc report_stage {name} {
  set out [open $::report_dir/$name.txt w]
  foreach {key value} [design_area_figures] {
    puts $out [format "%-16s %s" $key [expr {[string is integer $value] ? $value : [format %.3f $value]}]]
  }
  puts $out [format "%-16s %.1f ps" wns [worst_slack -max]]
  puts $out [format "%-16s %.1f ps" tns [total_negative_slack -max]]
  close $out
  puts "== $name"
  puts [exec cat $::report_dir/$name.txt]
}

# extraction, one rule set for every corner
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  read_spef $::build_dir/$name.spef
}

# net pins and places
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# stage timing figures
proc timing_figures {name scan_enable value} {
  set port [get_ports $scan_enable]
  unset_case_analysis $port
  report_check_types -max_slew -max_capacitance -violators > $::report_dir/${name}_electrical.txt
  set_case_analysis $value $port
  set violators 0
  set in [open $::report_dir/${name}_electrical.txt]
  foreach line [split [read $in] \n] {
    if {[string match *VIOLATED* $line]} {
      incr violators
    }
  }
  close $in
  set out [open $::report_dir/$name.txt w]
  puts $out [format "%-16s %.1f ps" setup [worst_slack -max]]
  puts $out [format "%-16s %.1f ps" hold [worst_slack -min]]
  puts $out [format "%-16s %d" electrical $violators]
  close $out
  puts "== $name"
  puts [exec cat $::report_dir/$name.txt]
}

# blockages at the kit's supply bar ends
proc block_supply_bar_ends {master_name kit_lef} {
  set in [open $kit_lef]
  set text [read $in]
  close $in
  set kit_bars {}
  foreach supply {VDD VSS} {
    if {![regexp "PIN $supply\\s.*?END $supply" $text pin]} {
      error "supply bars: no pin $supply in $kit_lef"
    }
    foreach {all layer rects} [regexp -all -inline {LAYER (\S+) ;([^L]*)} $pin] {
      foreach {rect x1 y1 x2 y2} [regexp -all -inline {RECT ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;} $rects] {
        lappend kit_bars [list $layer $x1 $y1 $x2 $y2]
      }
    }
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set layout_bars {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set layout_bars [list [[$box getTechLayer] getName] [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set pieces {}
  foreach bar $kit_bars {
    lassign $bar layer x1 y1 x2 y2
    lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set key [list $layer $y1 $y2]
    if {![dict exists $layout_bars $key]} {
      lappend pieces [list $layer $x1 $y1 $x2 $y2]
      continue
    }
    lassign [dict get $layout_bars $key] layout_x1 layout_x2
    if {$x1 < $layout_x1} {
      lappend pieces [list $layer $x1 $y1 $layout_x1 $y2]
    }
    if {$x2 > $layout_x2} {
      lappend pieces [list $layer $layout_x2 $y1 $x2 $y2]
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set transform [$inst getTransform]
    foreach piece $pieces {
      lassign $piece layer x1 y1 x2 y2
      set rect [odb::Rect]
      $rect init $x1 $y1 $x2 $y2
      $transform apply $rect
      odb::dbObstruction_create $block [$tech findLayer $layer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      incr count
    }
  }
  return $count
}

# bar-end blockages off again, for a routing pass that needs the pins' free side
proc unblock_supply_bar_ends {master_name} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend boxes [$inst getBBox]
    }
  }
  set count 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M4"} {
      continue
    }
    foreach macro $boxes {
      if {[$box xMin] >= [$macro xMin] && [$box xMax] <= [$macro xMax]
          && [$box yMin] >= [$macro yMin] && [$box yMax] <= [$macro yMax]} {
        odb::dbObstruction_destroy $obstruction
        incr count
        break
      }
    }
  }
  return $count
}

# router violations left in a report
proc router_violations {report} {
  set in [open $report]
  set count [regexp -all -line {^violation type:} [read $in]]
  close $in
  return $count
}

# nets named by the router's violations in a report
proc violation_nets {report} {
  set in [open $report]
  set text [read $in]
  close $in
  set block [ord::get_db_block]
  set nets {}
  foreach {all name} [regexp -all -inline -line {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "violation_nets: no net $name in the block"
    }
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# the scan enable's case analysis is lifted for repair, because a constant net shows the timer no slew and
# its tree would miss the limits in shift mode
proc repair_electrical {scan_enable value} {
  set port [get_ports $scan_enable]
  unset_case_analysis $port
  repair_design -slew_margin $::slew_margin
  set_case_analysis $value $port
}
