proc scan_net_of_bterm {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# clock port of a pin
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc swap_scan_flops {twins} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_net_of_bterm $::scan_enable_port]

  # twins against the liberty
  set checked {}
  dict for {plain twin} $twins {
    if {[$db findMaster $plain] eq "NULL" || [$db findMaster $twin] eq "NULL"} {
      continue
    }
    foreach pin {SE SI} {
      if {[llength [get_lib_pins -quiet */$twin/$pin]] != 1} {
        error "scan: $twin has no $pin pin in the liberty"
      }
    }
    foreach mterm [[$db findMaster $plain] getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set name [$mterm getName]
      set plain_pin [get_lib_pins -quiet */$plain/$name]
      set twin_pin [get_lib_pins -quiet */$twin/$name]
      if {[llength $twin_pin] != 1 || [get_property $plain_pin direction] ne [get_property $twin_pin direction]} {
        error "scan: $twin does not carry pin $name of $plain"
      }
    }
    lappend checked $plain $twin
  }

  # odb's swapMaster needs equal pin lists, so each flop is made again under its own name
  set swapped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $checked $plain]} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $checked $plain]] $name]
    dict for {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
  }

  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$inst findITerm SI] eq "NULL" && [$inst findITerm GCLK] eq "NULL"} {
      lappend left "[$inst getName] ([$master getName])"
    }
  }
  if {[llength $left] > 0} {
    error "scan: [llength $left] flops have no scan twin: [lrange $left 0 9]"
  }
  global_connect
  puts "scan: $swapped flops swapped to their scan twins"
}

# chains by place, both ends near the south edge
proc order_by_place {flops chains} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set stripe [lrange $located $first $last]
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set order {}
    foreach item [concat $up $down] {
      lappend order [lindex $item 0]
    }
    lappend result $order
  }
  return $result
}

proc release_tied_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    odb::dbNet_destroy $net
    foreach inst $drivers {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
  }
}

proc stitch_scan_chains {chain_file} {
  set block [ord::get_db_block]
  set flops [scan_flops]

  set roots {}
  foreach inst $flops {
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan: [$inst getName] has no clock from a port"
    }
    dict lappend roots $root $inst
  }
  if {[dict size $roots] != 1 || [lindex [dict keys $roots] 0] ne $::scan_clock} {
    error "scan: flops are clocked from [dict keys $roots], expected $::scan_clock alone"
  }

  set ports 0
  while {[$block findBTerm "$::scan_in_ports\[$ports\]"] ne "NULL"} {
    incr ports
  }
  set needed [expr {([llength $flops] + $::scan_chain_limit - 1) / $::scan_chain_limit}]
  if {$needed > $ports} {
    error "scan: [llength $flops] flops need $needed chains of $::scan_chain_limit, the block has $ports ports"
  }

  set out [open $chain_file w]
  puts $out "# chain INDEX SCAN_IN SCAN_OUT CLOCK LENGTH, then each flop from scan_in as named in the DEF, with its cell"
  puts $out "# the scan flops have QN alone, so every stage inverts"
  set chain 0
  foreach order [order_by_place $flops $ports] {
    set in_port "$::scan_in_ports\[$chain\]"
    set out_port "$::scan_out_ports\[$chain\]"
    set previous [scan_net_of_bterm $in_port]
    puts $out "chain $chain $in_port $out_port $::scan_clock [llength $order]"
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $qn connect $net
      }
      set previous [$qn getNet]
      puts $out "  [$inst getName] [[$inst getMaster] getName]"
    }
    set bterm [$block findBTerm $out_port]
    release_tied_port $bterm
    $bterm connect $previous
    incr chain
  }
  close $out
  puts "scan: [llength $flops] flops in $ports chains, at most [expr {([llength $flops] + $ports - 1) / $ports}] long"
}

proc read_chain_file {path} {
  set chains {}
  set in [open $path]
  foreach line [split [read $in] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "#" || [llength $words] == 0} {
      continue
    }
    if {[lindex $words 0] eq "chain" && [llength $words] == 6} {
      lappend chains [dict create header [lrange $words 1 4] flops {}]
    } elseif {[llength $words] == 2 && [llength $chains] > 0} {
      set chain [lindex $chains end]
      dict lappend chain flops [lindex $words 0]
      lset chains end $chain
    } else {
      close $in
      error "scan: $path: cannot read '$line'"
    }
  }
  close $in
  return $chains
}

# the pin on a chain end's output net that leads, through buffers alone, to its scan_out port
proc scan_port_branch {inst port} {
  set net [[$inst findITerm QN] getNet]
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
      continue
    }
    set next [[$load findITerm Y] getNet]
    for {set depth 0} {$depth < 8 && $next ne "NULL"} {incr depth} {
      if {[llength [$next getBTerms]] > 0} {
        if {[[lindex [$next getBTerms] 0] getName] eq $port} {
          return $iterm
        }
        break
      }
      set step ""
      foreach candidate [$next getITerms] {
        if {![$candidate isOutputSignal] && [regexp {^(BUF|HB)} [[[$candidate getInst] getMaster] getName]]} {
          set step $candidate
        }
      }
      if {$step eq "" || [llength [$next getITerms]] != 2} {
        break
      }
      set next [[[$step getInst] findITerm Y] getNet]
    }
  }
  return ""
}

# chains reordered by clock leaf, latest first
# The last flop stays last, because repair may have shared its way to the port with functional loads, unless a flop
# of the chain at most a little farther from the port's branch is clocked at least 5 ps earlier: the scan_out paths
# are timed against the mean clock arrival and hold the least setup slack of the bank, so that flop takes the branch
# and ends the chain.
proc order_chains_by_clock {chain_file ordered_file} {
  set block [ord::get_db_block]
  set out [open $ordered_file w]
  puts $out "# chain INDEX SCAN_IN SCAN_OUT CLOCK LENGTH, then each flop from scan_in as named in the DEF, with its cell"
  puts $out "# the scan flops have QN alone, so every stage inverts; the order follows the clock tree's leaf nets"
  set moved 0
  set ends 0
  foreach chain [read_chain_file $chain_file] {
    lassign [dict get $chain header] index in_port out_port clock
    set flops {}
    foreach name [dict get $chain flops] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan: chain $index: no flop $name"
      }
      lappend flops $inst
    }
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
    set tail [lindex $flops end]
    set flops [lrange $flops 0 end-1]

    # earliest clocked chain end near the port's branch
    set branch [scan_port_branch $tail $out_port]
    if {$branch ne "" && ![string match *dbBTerm* $branch]} {
      set dbu [$block getDbUnitsPerMicron]
      lassign [[$branch getInst] getLocation] branch_x branch_y
      lassign [$tail getLocation] x y
      set reach [expr {abs($x - $branch_x) + abs($y - $branch_y) + $::scan_tail_reach * $dbu}]
      set best $tail
      set best_arrival [expr {[get_property [get_pins "[$tail getName]/CLK"] arrival_max_rise] - 5.0}]
      foreach inst $flops {
        lassign [$inst getLocation] x y
        if {abs($x - $branch_x) + abs($y - $branch_y) > $reach} {
          continue
        }
        set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
        if {$arrival < $best_arrival} {
          set best $inst
          set best_arrival $arrival
        }
      }
      if {$best ne $tail} {
        set qn [$best findITerm QN]
        if {[$qn getNet] eq "NULL"} {
          set net [odb::dbNet_create $block "[$best getName]_scan_qn"]
          $qn connect $net
        }
        $branch disconnect
        $branch connect [$qn getNet]
        set flops [lsearch -all -inline -not -exact $flops $best]
        lappend flops $tail
        set tail $best
        incr ends
      }
    }

    # leaf nets by latest arrival
    set leaves {}
    foreach inst $flops {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]
      dict lappend leaves $leaf [list $inst $arrival]
    }
    set ranked {}
    dict for {leaf members} $leaves {
      set latest 0
      foreach member $members {
        set latest [expr {max($latest, [lindex $member 1])}]
      }
      lappend ranked [list $leaf $latest]
    }

    # nearest neighbour within a leaf
    set order {}
    set here [[lindex $flops 0] getLocation]
    foreach item [lsort -real -decreasing -index 1 $ranked] {
      set left {}
      foreach member [dict get $leaves [lindex $item 0]] {
        lappend left [lindex $member 0]
      }
      while {[llength $left] > 0} {
        set best 0
        set best_distance 1e18
        for {set position 0} {$position < [llength $left]} {incr position} {
          lassign [[lindex $left $position] getLocation] x y
          set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
          if {$distance < $best_distance} {
            set best $position
            set best_distance $distance
          }
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $inst
        set here [$inst getLocation]
      }
    }
    lappend order $tail

    # restitch, port ends kept
    set previous $head_net
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne $previous} {
        $si disconnect
        $si connect $previous
        incr moved
      }
      set previous [[$inst findITerm QN] getNet]
    }

    puts $out "chain $index $in_port $out_port $clock [llength $order]"
    foreach inst $order {
      puts $out "  [$inst getName] [[$inst getMaster] getName]"
    }
  }
  close $out
  puts "scan: chains ordered by clock arrival, $moved scan inputs moved, $ends chain ends moved nearer the clock root"
}
