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
