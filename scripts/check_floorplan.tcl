source flow/lib/settings.tcl
set block_name $::env(CHECK_BLOCK)
source flow/$block_name/scan.tcl

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures 0
proc verdict {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}
proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
proc layer_number {name} {
  return [string range $name 1 end]
}

# utilization: cells, taps and macros over the core
set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {$area / (double([$core dx]) * [$core dy])}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.3f against %.2f +- %.2f" $utilization $target_utilization $utilization_tolerance]

# outline: the die frozen at RTL freeze, core and margin
lassign $bank_frozen_core frozen_width frozen_height
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set margin [expr {ceil($core_margin / $row_height - 1e-9) * $row_height}]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
verdict outline [expr {abs($die_width - $frozen_width - 2 * $margin) < 0.001 && abs($die_height - $frozen_height - 2 * $margin) < 0.001}] \
  [format "die %.3f x %.3f um against %.3f x %.3f um" $die_width $die_height \
    [expr {$frozen_width + 2 * $margin}] [expr {$frozen_height + 2 * $margin}]]

# macro orientation: mirrored copies only, never a quarter turn
set turned {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
verdict orientation [expr {[llength $turned] == 0}] \
  "[llength $macros] macros, [llength $turned] turned [lrange $turned 0 4]"

# keep-outs: no cell and no row within the halo around a macro
set halo [expr {round($macro_halo * $dbu)}]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0}]
}
set intruders {}
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $boxes {
    if {[overlaps $keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
set rows_under 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keep_out $boxes {
    if {[overlaps $keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      incr rows_under
      break
    }
  }
}
verdict keep-out [expr {[llength $intruders] == 0 && $rows_under == 0}] \
  "[llength $intruders] cells and $rows_under rows within $macro_halo um of a macro [lrange $intruders 0 4]"

# pin sides: every signal pin on its edge, in the half nearest the outline's centre line
set edge $pin_edge($block_name)
set half $pin_half($block_name)
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      switch $edge {
        bottom {set on_edge [expr {[$box yMin] == [$die yMin]}]}
        top {set on_edge [expr {[$box yMax] == [$die yMax]}]}
        left {set on_edge [expr {[$box xMin] == [$die xMin]}]}
        right {set on_edge [expr {[$box xMax] == [$die xMax]}]}
      }
      set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
      set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
      switch $half {
        east {set in_half [expr {$x >= $middle_x}]}
        west {set in_half [expr {$x <= $middle_x}]}
        north {set in_half [expr {$y >= $middle_y}]}
        south {set in_half [expr {$y <= $middle_y}]}
      }
      if {!$on_edge || !$in_half} {
        lappend misplaced "[$bterm getName] ([microns $x] [microns $y])"
      }
    }
  }
}
verdict "pin side" [expr {[llength $misplaced] == 0 && $pins > 0}] \
  "$pins signal pins on the $edge edge, $half half; [llength $misplaced] elsewhere [lrange $misplaced 0 4]"

# routing layers: pins, supply pins and wires at or under the block's top layer
set top [layer_number $top_layer($block_name)]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[layer_number $layer] > $top} {
        lappend high "pin [$bterm getName] on $layer"
      }
      if {[[$bterm getNet] getSigType] in {POWER GROUND} && $layer ne $top_layer($block_name)} {
        lappend high "supply pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [layer_number [$layer getName]] > $top} {
        lappend high "[$net getName] strap on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "ROUTING" && [layer_number [$layer getName]] > $top} {
        lappend high "[$net getName] wire on [$layer getName]"
        break
      }
    }
  }
}
verdict "routing layers" [expr {[llength $high] == 0}] \
  "top layer $top_layer($block_name); [llength $high] shapes above it or supply pins off it [lrange $high 0 4]"

# scan chains: count, length, order by connection, one clock, every scan flop on a chain
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        foreach pin {CLK A} {
          if {[$inst findITerm $pin] ne "NULL"} {
            set next [$inst findITerm $pin]
            break
          }
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}
# what feeds a net, through the buffers that repair adds: the port or flop, and the inverters passed
proc chain_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [$inst getName] $inversions]
    }
  }
  return {}
}

# repair may pass a chain through inverter pairs, never through one alone
proc fed_by {net source} {
  lassign [chain_source $net] found inversions
  return [expr {$found eq $source && $inversions % 2 == 0}]
}

set ports 0
while {[$block findBTerm "$scan_in_ports\[$ports\]"] ne "NULL"} {
  incr ports
}
set chains {}
set chain_file [open $::env(CHECK_CHAINS)]
foreach line [split [read $chain_file] "\n"] {
  # names keep the DEF's escapes, so lines are split as text, not as Tcl lists
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string match "#*" [lindex $words 0]]} {
    continue
  }
  if {[lindex $words 0] eq "chain"} {
    lappend chains [list [lindex $words 2] [lindex $words 3] [lindex $words 4] {}]
  } else {
    set last [lindex $chains end]
    lset chains end 3 [concat [lindex $last 3] [list [lindex $words 0]]]
  }
}
close $chain_file

set broken {}
set longest 0
set on_chain {}
set clocks {}
foreach chain $chains {
  lassign $chain in_port out_port clock flops
  set longest [expr {max($longest, [llength $flops])}]
  set previous $in_port
  foreach name $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend broken "$name missing"
      continue
    }
    dict set on_chain $name 1
    if {![fed_by [[$inst findITerm SI] getNet] $previous]} {
      lappend broken "$name not fed by $previous"
    }
    set previous $name
    dict set clocks [clock_port [$inst findITerm CLK]] 1
  }
  set out_net [[$block findBTerm $out_port] getNet]
  if {![fed_by $out_net $previous]} {
    lappend broken "$out_port not driven by $previous"
  }
}
set off_chain 0
foreach inst $cells {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL" && ![dict exists $on_chain [$inst getName]]} {
    incr off_chain
  }
}
verdict "scan chains" [expr {[llength $chains] > 0 && [llength $chains] <= $ports && $longest <= $scan_chain_limit \
    && [llength $broken] == 0 && $off_chain == 0}] \
  "[llength $chains] chains for $ports ports, longest $longest of $scan_chain_limit, [llength $broken] breaks [lrange $broken 0 4], $off_chain scan flops off a chain"
verdict "scan clock" [expr {[dict keys $clocks] eq [list $scan_clock]}] "chains clocked from [dict keys $clocks]"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
