set block_name $::env(BLOCK)
source flow/lib/settings.tcl
source flow/lib/procs.tcl
set start_db [expr {[info exists ::env(GATES_DB)] ? $::env(GATES_DB) : "$build_dir/3_3_detail_place.odb"}]

set failures 0
proc verdict {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

# queries that match nothing
# a missed query only warns and hands an empty list to its command, so every query is wrapped and its misses
# counted. The clock helper's -of_objects queries and -quiet ones are left out.
set query_misses {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs} {
  rename ::$query ::gates_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    set counted 1
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -hsc}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {$word eq "-of_objects"} {
        set counted 0
        incr i
      } elseif {$word eq "-quiet"} {
        set counted 0
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {$counted} {
      foreach pattern $patterns {
        if {[llength [::gates_QUERY -quiet {*}$options $pattern]] == 0} {
          lappend ::query_misses "QUERY $pattern"
        }
      }
    }
    return [::gates_QUERY {*}$args]
  }]
}

source flow/$block_name/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

verdict queries [expr {[llength $query_misses] == 0}] \
  "[llength $query_misses] patterns in $::env(PNR_SDC) match nothing [lrange $query_misses 0 4]"

# unconstrained endpoints
# an endpoint whose setup check an exception cuts counts as timed by its hold check
estimate_parasitics -placement
set unconstrained {}
foreach pin [sta::endpoints] {
  set timed 0
  foreach property {slack_max slack_min} {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      set timed 1
    }
  }
  if {!$timed} {
    lappend unconstrained [get_full_name $pin]
  }
}
set setup_clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
  > $report_dir/place_constraints.txt]
verdict unconstrained [expr {[llength $unconstrained] == 0 && $setup_clean}] \
  "[llength $unconstrained] of [llength [sta::endpoints]] endpoints unconstrained [lrange $unconstrained 0 4],\
  see $report_dir/place_constraints.txt"

# macro placement
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_macros {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad_macros "$name is [$inst getPlacementStatus]"
    continue
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend bad_macros "$name is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_macros "$name leaves the core"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL" && [$shape getTechLayer] ni $layers} {
          lappend layers [$shape getTechLayer]
        }
      }
    }
    if {[llength $layers] != 1 || [[lindex $layers 0] getDirection] ne "HORIZONTAL"} {
      continue
    }
    set layer [lindex $layers 0]
    set grid [$block findTrackGrid $layer]
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$centre ni [$grid getGridY]} {
      lappend bad_macros "$name/[$mterm getName] is off the [$layer getName] tracks"
      break
    }
  }
}
foreach first $macros {
  set first_box [$first getBBox]
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set second_box [$second getBBox]
    if {[$first_box xMin] < [$second_box xMax] && [$second_box xMin] < [$first_box xMax] &&
        [$first_box yMin] < [$second_box yMax] && [$second_box yMin] < [$first_box yMax]} {
      lappend bad_macros "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict macros [expr {[llength $macros] > 0 && [llength $bad_macros] == 0}] \
  "[llength $macros] macros, [llength $bad_macros] faults [lrange $bad_macros 0 4]"

# supply pins and grids
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set supply [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $supply} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set grids_whole 1
foreach supply {VDD VSS} {
  if {![check_power_grid -net $supply -error_file $report_dir/place_grid_$supply.txt]} {
    set grids_whole 0
  }
}
verdict supplies [expr {[llength $loose] == 0 && $grids_whole}] \
  "[llength $loose] supply pins off VDD and VSS [lrange $loose 0 4], grids [expr {$grids_whole ? "whole" : "broken, see place_grid_*.txt"}]"

if {$failures > 0} {
  puts "gates: $failures failed"
  exit 1
}
