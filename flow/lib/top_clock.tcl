# macro clock pins off the tree
proc detach_macro_clocks {master pins} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend detached $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }
  return $detached
}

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

# top flop latency of one clock
proc register_latency {port} {
  set late {}
  set early {}
  foreach inst [scan_flops] {
    set iterm [$inst findITerm CLK]
    if {[clock_root $iterm] ne $port} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {[llength $late] == 0} {
    error "clock: no flops on $port"
  }
  set figures {}
  foreach {name values} [list late $late early $early] {
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set sorted [lsort -real $values]
    dict set figures $name [list min [lindex $sorted 0] mean [expr {$sum / [llength $values]}] max [lindex $sorted end]]
  }
  dict set figures count [llength $late]
  return $figures
}

# clock arrival at block pins
proc block_pin_latency {master pin} {
  set figures {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set block_pin [get_pins [$inst getName]/$pin]
    lappend figures [$inst getName] [list late [get_property $block_pin arrival_max_rise] \
      early [get_property $block_pin arrival_min_rise]]
  }
  return $figures
}

# root delay buffers
proc delay_clock_root {port target cell limit} {
  set block [ord::get_db_block]
  set added 0
  set mean [dict get [register_latency $port] late mean]
  set step 0.0
  while {$target - $mean > $step / 2} {
    if {$added >= $limit} {
      error "clock: $limit delay buffers on $port do not reach [format %.1f $target] ps"
    }
    set net [[$block findBTerm $port] getNet]
    set first [[lindex [$net getITerms] 0] getInst]
    lassign [$first getLocation] x y
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${port}_delay -net_name ${port}_delay]
    set_dont_touch $buffer
    incr added
    estimate_parasitics -placement
    set later [dict get [register_latency $port] late mean]
    set step [expr {$later - $mean}]
    set mean $later
  }
  return $added
}

# block insertion file
proc read_block_insertion {file} {
  set figures {}
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^(late|early) (\S+) (\S+) (\S+)$} $line -> side min mean max]} {
      dict set figures $side [list min $min mean $mean max $max]
    } elseif {[regexp {^flops (\d+)$} $line -> count]} {
      dict set figures count $count
    }
  }
  close $in
  if {![dict exists $figures late] || ![dict exists $figures early] || ![dict exists $figures count]} {
    error "clock: $file gives no flop count and no late and early insertion"
  }
  return $figures
}

# mean offset of block flops from top flops, slow and fast corners together
proc clock_mean_offset {blocks pin top insertion} {
  set late 0.0
  set early 0.0
  foreach inst $blocks {
    set block_pin [get_pins [$inst getName]/$pin]
    set late [expr {$late + [get_property $block_pin arrival_max_rise]}]
    set early [expr {$early + [get_property $block_pin arrival_min_rise]}]
  }
  set late [expr {$late / [llength $blocks] + [dict get $insertion late mean]}]
  set early [expr {$early / [llength $blocks] + [dict get $insertion early mean]}]
  puts [format "clock: top flops at %.1f ps slow and %.1f ps fast, block flops at %.1f and %.1f ps on average" \
    [dict get $top late mean] [dict get $top early mean] $late $early]
  return [expr {abs([dict get $top late mean] - $late) + abs([dict get $top early mean] - $early)}]
}

# equal delay buffers in front of every block pin
# the tree balances a block pin against the block's latest flop, so without them the block's flops come first
proc delay_block_clocks {master pin top insertion cell limit} {
  set block [ord::get_db_block]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend blocks $inst
    }
  }
  set offset [clock_mean_offset $blocks $pin $top $insertion]
  for {set round 1} {$round <= $limit} {incr round} {
    set added {}
    foreach inst $blocks {
      set name [$inst getName]
      lassign [[$inst findITerm $pin] getAvgXY] found x y
      regsub -all {[^A-Za-z0-9_]} ${name}_${pin}_delay_${round} _ label
      set inserted [insert_buffer -load_pins [get_pins $name/$pin] -buffer_cell $cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${label}_buffer -net_name $label]
      set_dont_touch $inserted
      set buffer [$block findInst [get_full_name $inserted]]
      [[$inst findITerm $pin] getNet] setSigType CLOCK
      lappend added $inst $buffer
    }
    estimate_parasitics -placement
    set next [clock_mean_offset $blocks $pin $top $insertion]
    if {$next < $offset} {
      set offset $next
      continue
    }

    # no nearer than the last round, so this one is undone
    foreach {inst buffer} $added {
      set iterm [$inst findITerm $pin]
      set feed [[$buffer findITerm A] getNet]
      set own [[$buffer findITerm Y] getNet]
      unset_dont_touch [get_cells [$buffer getName]]
      $iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $own
      $iterm connect $feed
    }
    estimate_parasitics -placement
    return [expr {$round - 1}]
  }
  error "clock: $limit delay buffers in front of each $master/$pin still bring the blocks nearer the top"
}

# stronger delay buffers for the latest block pins
# weaker cells are left out, because the buffer drives the block's whole clock root, not the small pin load that
# the view shows
proc trim_block_clocks {master pin cells} {
  set block [ord::get_db_block]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend blocks $inst
    }
  }
  set target 1e9
  foreach inst $blocks {
    set target [expr {min($target, [get_property [get_pins [$inst getName]/$pin] arrival_max_rise])}]
  }
  foreach inst $blocks {
    set block_pin [get_pins [$inst getName]/$pin]
    set name [[[[[$inst findITerm $pin] getNet] getFirstOutput] getInst] getName]
    unset_dont_touch [get_cells $name]
    set best [get_property [get_cells $name] ref_name]
    set best_late [expr {[get_property $block_pin arrival_max_rise] - $target}]
    foreach cell $cells {
      replace_cell [get_cells $name] $cell
      estimate_parasitics -placement
      set late [expr {[get_property $block_pin arrival_max_rise] - $target}]
      if {abs($late) < abs($best_late)} {
        set best $cell
        set best_late $late
      }
    }
    replace_cell [get_cells $name] $best
    set_dont_touch [get_cells $name]
    estimate_parasitics -placement
    puts [format "clock: %s/%s on %s, %.1f ps after the earliest block pin" [$inst getName] $pin $best $best_late]
  }
}

# macro clock pins in clusters on branches of their own
# Each cluster of nearby pins gets one buffer beside them, hung on the tree net that brings the pins nearest the
# target, and delay buffers in front when every near net is early. No register net carries a macro's load, and the
# pins stand a set time ahead of the registers, since the macros ask 50 ps of hold and have setup to spare.
proc branch_macro_clocks {detached cell delay_cell target lead least_drive reach} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set target_late [expr {[dict get $target late mean] - $lead}]
  set target_early [expr {[dict get $target early mean] - $lead}]

  # clusters of pins on one net, within reach of the first
  set clusters {}
  foreach {iterm original} $detached {
    lassign [$iterm getAvgXY] found x y
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] net first_x first_y members
      if {$net eq $original && abs($x - $first_x) + abs($y - $first_y) <= [ord::microns_to_dbu 20]} {
        lappend members $iterm
        lset clusters $index [list $net $first_x $first_y $members]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $original $x $y [list $iterm]]
    }
  }

  # tree nets that drive only buffers
  set feeds {}
  foreach net [$block getNets] {
    set driver ""
    set loads 0
    set buffers_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          set buffers_only 0
        }
      }
    }
    if {$driver eq "" || !$buffers_only || $loads == 0 || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {![regexp {^BUFx(\d+)} [[$driver getMaster] getName] -> drive] || $drive < $least_drive} {
      continue
    }
    lappend feeds [list $net [ungated_root $net] $driver]
  }

  set count 0
  foreach cluster $clusters {
    lassign $cluster original first_x first_y members
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set first [lindex $members 0]
    set name "[[$first getInst] getName]_clock"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block [$db findMaster $cell] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $members {
      $iterm connect $net
    }
    $buffer setLocation [expr {int($x) - [[$buffer getMaster] getWidth]}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set pin [get_pins [[$first getInst] getName]/[[$first getMTerm] getName]]

    # nearest feeds of the same root
    set near {}
    foreach feed $feeds {
      lassign $feed feed_net root driver
      if {$root ne $original} {
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance <= [ord::microns_to_dbu $reach]} {
        lappend near [list $feed_net $distance]
      }
    }
    # the nearest few when none is within reach
    if {[llength $near] == 0} {
      foreach feed $feeds {
        lassign $feed feed_net root driver
        if {$root eq $original} {
          lassign [$driver getLocation] driver_x driver_y
          lappend near [list $feed_net [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
        }
      }
      set near [lrange [lsort -integer -index 1 $near] 0 7]
    }
    if {[llength $near] == 0} {
      error "clock: no tree net of [$original getName] for [[$first getInst] getName]"
    }

    # the feed nearest the target
    set chosen ""
    set least 1e18
    foreach candidate $near {
      set feed [lindex $candidate 0]
      [$buffer findITerm A] connect $feed
      estimate_parasitics -placement
      set error [expr {abs($target_late - [get_property $pin arrival_max_rise]) \
        + abs($target_early - [get_property $pin arrival_min_rise])}]
      [$buffer findITerm A] disconnect
      if {$error < $least} {
        set least $error
        set chosen $feed
      }
    }
    [$buffer findITerm A] connect $chosen
    estimate_parasitics -placement

    # delay buffers while each brings the pins nearer the target
    set added 0
    while {$added < 12} {
      set late [get_property $pin arrival_max_rise]
      if {$late >= $target_late} {
        break
      }
      set label ${name}_delay_[expr {$added + 1}]
      set inserted [insert_buffer -load_pins [get_pins [$buffer getName]/A] -buffer_cell $delay_cell \
        -location [list [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]] \
        -buffer_name $label -net_name $label]
      set delay [$block findInst [get_full_name $inserted]]
      set own [[$delay findITerm Y] getNet]
      $own setSigType CLOCK
      estimate_parasitics -placement
      if {abs([get_property $pin arrival_max_rise] - $target_late) < $target_late - $late} {
        incr added
        continue
      }

      # overshot by more than it gained, so this one is undone
      set feed [[$delay findITerm A] getNet]
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $own
      [$buffer findITerm A] connect $feed
      estimate_parasitics -placement
      break
    }
    set late [get_property $pin arrival_max_rise]
    puts [format "clock: %d pins of %s on %s with %d delay buffers, %.1f ps slow and %.1f ps fast against %.1f and %.1f" \
      [llength $members] [[$first getInst] getName] [$chosen getName] $added $late [get_property $pin arrival_min_rise] \
      $target_late $target_early]
    incr count [llength $members]
  }
  global_connect
  estimate_parasitics -placement
  return $count
}

# finer delay in front of every block pin
# One more buffer goes ahead of the first delay buffer, which it drives as the views show it. Each cell is tried,
# and the one that brings the blocks' mean nearest the top's stays, or none.
proc fine_delay_block_clocks {master pin top insertion cells} {
  set block [ord::get_db_block]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend blocks $inst
    }
  }
  set best ""
  set least [clock_mean_offset $blocks $pin $top $insertion]
  foreach cell $cells {
    set added {}
    foreach inst $blocks {
      set first ""
      set net [[$inst findITerm $pin] getNet]
      while {[$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {![regexp {_delay_[0-9]+_buffer[0-9]*$} [$driver getName]]} {
          break
        }
        set first $driver
        set net [[$driver findITerm A] getNet]
      }
      if {$first eq ""} {
        puts "clock: no delay buffer in front of [$inst getName]/$pin, so no finer one"
        return none
      }
      lassign [[$first findITerm A] getAvgXY] found x y
      regsub -all {[^A-Za-z0-9_]} "[$inst getName]_${pin}_fine" _ label
      unset_dont_touch [get_cells [$first getName]]
      set inserted [insert_buffer -load_pins [get_pins [$first getName]/A] -buffer_cell $cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${label}_buffer -net_name $label]
      set buffer [$block findInst [get_full_name $inserted]]
      [[$first findITerm A] getNet] setSigType CLOCK
      lappend added $first $buffer
    }
    estimate_parasitics -placement
    set offset [clock_mean_offset $blocks $pin $top $insertion]
    if {$offset < $least} {
      set least $offset
      set best $cell
    }
    foreach {first buffer} $added {
      set iterm [$first findITerm A]
      set feed [[$buffer findITerm A] getNet]
      set own [[$buffer findITerm Y] getNet]
      $iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $own
      $iterm connect $feed
      set_dont_touch [get_cells [$first getName]]
    }
    estimate_parasitics -placement
  }
  if {$best eq ""} {
    return none
  }

  # the chosen cell, for good
  foreach inst $blocks {
    set first ""
    set net [[$inst findITerm $pin] getNet]
    while {[$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {![regexp {_delay_[0-9]+_buffer[0-9]*$} [$driver getName]]} {
        break
      }
      set first $driver
      set net [[$driver findITerm A] getNet]
    }
    lassign [[$first findITerm A] getAvgXY] found x y
    regsub -all {[^A-Za-z0-9_]} "[$inst getName]_${pin}_fine" _ label
    unset_dont_touch [get_cells [$first getName]]
    set inserted [insert_buffer -load_pins [get_pins [$first getName]/A] -buffer_cell $best \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${label}_buffer -net_name $label]
    set_dont_touch [get_cells [$first getName]]
    set_dont_touch $inserted
    [[$first findITerm A] getNet] setSigType CLOCK
  }
  estimate_parasitics -placement
  clock_mean_offset $blocks $pin $top $insertion
  return $best
}
