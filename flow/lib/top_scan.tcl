# scan ports of the top's own chains
proc top_chain_ports {count} {
  set block [ord::get_db_block]
  set places {}
  for {set index 0} {$index < $count} {incr index} {
    set in_port [$block findBTerm "$::scan_in_ports\[$index\]"]
    set out_port [$block findBTerm "$::scan_out_ports\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "scan: no port pair for chain $index"
    }
    set net [$in_port getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
      error "scan: $::scan_in_ports\[$index\] already has loads, so it is no chain port of the top"
    }
    set x 0
    foreach bterm [list $in_port $out_port] {
      set box [lindex [$bterm getBPins] 0]
      if {$box eq "" || [llength [$box getBoxes]] == 0} {
        error "scan: [$bterm getName] is not placed"
      }
      set box [lindex [$box getBoxes] 0]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    lappend places [list $index [expr {$x / 2}]]
  }
  set next [$block findBTerm "$::scan_in_ports\[$count\]"]
  if {$next ne "NULL" && ([$next getNet] eq "NULL" || [llength [[$next getNet] getITerms]] == 0)} {
    error "scan: $::scan_in_ports\[$count\] reaches no bank, so the top has more than $count chain ports"
  }
  return $places
}

# top chains by clock
proc stitch_top_chains {chain_file port_count} {
  set block [ord::get_db_block]
  set flops [scan_flops]

  set groups {}
  foreach inst $flops {
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan: [$inst getName] has no clock from a port"
    }
    dict lappend groups $root $inst
  }

  set total [llength $flops]
  set shares {}
  set given 0
  foreach clock [lsort [dict keys $groups]] {
    set count [llength [dict get $groups $clock]]
    set least [expr {($count + $::scan_chain_limit - 1) / $::scan_chain_limit}]
    set share [expr {max($least, int(floor(double($port_count) * $count / $total)))}]
    dict set shares $clock $share
    incr given $share
  }
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $shares] 0]
  dict incr shares $largest [expr {$port_count - $given}]
  dict for {clock share} $shares {
    set count [llength [dict get $groups $clock]]
    if {$share < 1 || $share * $::scan_chain_limit < $count} {
      error "scan: $count flops on $clock do not fit $share chains of $::scan_chain_limit"
    }
  }

  # each clock takes a block of ports in the order of the clocks' names, so that the constraints can budget
  # every scan port against its chain's clock
  set all_ports [lsort -integer -index 0 [top_chain_ports $port_count]]
  set chains {}
  set ports {}
  set first 0
  foreach clock [lsort [dict keys $shares]] {
    set share [dict get $shares $clock]
    set clock_chains {}
    foreach order [order_by_place [dict get $groups $clock] $share] {
      set x 0
      foreach inst $order {
        incr x [lindex [$inst getLocation] 0]
      }
      lappend clock_chains [list $clock [expr {$x / [llength $order]}] $order]
    }
    lappend chains {*}[lsort -integer -index 1 $clock_chains]
    lappend ports {*}[lsort -integer -index 1 [lrange $all_ports $first [expr {$first + $share - 1}]]]
    puts "scan: $clock chains on scan ports $first to [expr {$first + $share - 1}]"
    incr first $share
  }

  set out [open $chain_file w]
  puts $out "# chain INDEX SCAN_IN SCAN_OUT CLOCK LENGTH, then each flop from scan_in as named in the DEF, with its cell"
  puts $out "# the scan flops have QN alone, so every stage inverts"
  set lines {}
  foreach chain $chains port $ports {
    lassign $chain clock x order
    set index [lindex $port 0]
    set in_port "$::scan_in_ports\[$index\]"
    set out_port "$::scan_out_ports\[$index\]"
    set previous [scan_net_of_bterm $in_port]
    set text "chain $index $in_port $out_port $clock [llength $order]\n"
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
      append text "  [$inst getName] [[$inst getMaster] getName]\n"
    }
    set bterm [$block findBTerm $out_port]
    release_tied_port $bterm
    $bterm connect $previous
    lappend lines [list $index $text]
  }
  foreach line [lsort -integer -index 0 $lines] {
    puts -nonewline $out [lindex $line 1]
  }
  close $out

  dict for {clock share} $shares {
    set count [llength [dict get $groups $clock]]
    puts "scan: $count flops on $clock in $share chains, at most [expr {($count + $share - 1) / $share}] long"
  }
}

# scan enable tree
proc scan_enable_tree {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set tree_nets 0
  set widest 0
  set enables 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    incr tree_nets
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV|CKBUF|CKINV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr enables
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  return [list enables $enables nets $tree_nets widest $widest]
}
