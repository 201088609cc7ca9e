set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# the platform prices clock wire at 51 ohm/um; the tree is routed on M5 at 19
set_wire_rc -clock -layer M5

# macros join the register tree once it is built, so the builder does not give them a tree of their own
set macro_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_nets $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters
set_propagated_clock [all_clocks]

# each macro clock pin takes the nearest leaf buffer that hangs, through buffers alone, off its own net,
# never a branch behind a clock gate; a leaf takes one macro pin, as one leaf for all of them gave 240 ps of slew
proc ungated_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lassign [$inst getLocation] x y
      lappend leaves [list $net [ungated_root $net] $x $y]
      break
    }
  }
}
set taken {}
foreach {iterm original} $macro_clock_nets {
  lassign [$iterm getAvgXY] found x y
  set best $original
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net root leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$root eq $original && $distance < $best_distance && ![dict exists $taken $net]} {
      set best_distance $distance
      set best $net
    }
  }
  dict set taken $best 1
  $iterm connect $best
}

# port budgets count from the registers' mean clock arrival once the tree stands
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/cts_hold.txt
save_stage 4_cts
