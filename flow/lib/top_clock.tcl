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

# a register-side load on a feed net
proc feed_load {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match *_clock_buffer [$inst getName]]} {
      return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  error "clock: [$net getName] feeds nothing but macro buffers"
}

# drive strength of a clock net's buffer, as its cell name gives it
proc feed_drive {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUFx(\d+)} [[[$iterm getInst] getMaster] getName] -> drive]} {
      return $drive
    }
  }
  return 0
}

# macro clock buffers on the best nearby feed
# the fast corner counts twice, since the macros ask 50 ps of hold
proc attach_macro_clocks {detached cell target {least_drive 0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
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
      if {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        lappend leaves [list $inst [ungated_root $net] $x $y]
        break
      }
    }
  }
  set count 0
  foreach {iterm original} $detached {
    lassign [$iterm getAvgXY] found x y
    set near {}
    foreach leaf $leaves {
      lassign $leaf inst root leaf_x leaf_y
      if {$root eq $original} {
        lappend near [list $inst [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]]
      }
    }
    if {[llength $near] == 0} {
      error "clock: no leaf of [$original getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }

    # feeds of the three nearest leaves
    set feeds {}
    foreach leaf [lrange [lsort -real -index 1 $near] 0 2] {
      set driver [lindex $leaf 0]
      for {set level 0} {$level < 4 && $driver ne ""} {incr level} {
        set feed [[$driver findITerm A] getNet]
        if {$feed ni $feeds} {
          lappend feeds $feed
        }
        set driver ""
        foreach candidate [$feed getITerms] {
          if {[$candidate isOutputSignal] && [regexp {^BUF} [[[$candidate getInst] getMaster] getName]]} {
            set driver [$candidate getInst]
          }
        }
      }
    }

    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_clock"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    # a buffer named as its net leaves the macro pin unannotated when the timer reads the parasitics
    set buffer [odb::dbInst_create $block [$db findMaster $cell] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set chosen ""
    set least 1e18
    foreach feed $feeds {
      if {[feed_drive $feed] < $least_drive} {
        continue
      }
      [$buffer findITerm A] disconnect
      set neighbour [feed_load $feed]
      estimate_parasitics -placement
      set before [get_property $neighbour arrival_max_rise]
      [$buffer findITerm A] connect $feed
      estimate_parasitics -placement
      set error [expr {abs([get_property $pin arrival_max_rise] - [dict get $target late mean]) \
        + 2 * abs([get_property $pin arrival_min_rise] - [dict get $target early mean])}]

      # the delay that the load adds to the feed's registers counts three times
      set error [expr {$error + 3 * abs([get_property $neighbour arrival_max_rise] - $before)}]
      if {$error < $least} {
        set least $error
        set chosen $feed
      }
    }
    if {$chosen eq ""} {
      error "clock: no feed near [[$iterm getInst] getName] has a driver of strength $least_drive or more"
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $chosen
    incr count
  }
  global_connect
  estimate_parasitics -placement
  return $count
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

# mean offset of block flops from top flops
proc clock_mean_offset {blocks pin top insertion} {
  set sum 0.0
  foreach inst $blocks {
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]}]
  }
  set blocks_mean [expr {$sum / [llength $blocks] + [dict get $insertion late mean]}]
  puts [format "clock: top flops at %.1f ps, block flops at %.1f ps on average" [dict get $top late mean] $blocks_mean]
  return [expr {abs([dict get $top late mean] - $blocks_mean)}]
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
