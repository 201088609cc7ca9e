source flow/lib/settings.tcl
read_db $::env(ECO_FINAL_DB)
set corner $::env(ECO_CORNER)

# one corner, the level's constraints and the extracted wires
foreach lib $::env(ECO_TIMING_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

# paths through the spare cells that the change took
set pins {}
set in [open $::env(ECO_CELLS)]
foreach name [split [read $in] \n] {
  if {$name eq ""} {
    continue
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco timing: no instance $name"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
}
close $in
if {[llength $pins] == 0} {
  error "eco timing: no output pin of the new cells"
}

# the goal of this corner: setup at SS, hold at FF
set goals [dict create SS,setup $::env(ECO_SETUP_GOAL) FF,hold $::env(ECO_HOLD_GOAL)]

set out [open $::env(ECO_TIMING) w]
set listing [open $::env(ECO_PATHS) w]
foreach {check name} {max setup min hold} {
  set paths [find_timing_paths -through $pins -path_delay $check -group_path_count 10000 -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $paths] == 0} {
    error "eco timing: no $name path through the new cells at $corner"
  }
  set goal ""
  if {[dict exists $goals $corner,$name]} {
    set goal [expr {[dict get $goals $corner,$name] * 1000.0}]
  }

  # every endpoint that a new cell reaches, worst first
  set misses 0
  foreach path $paths {
    set slack [get_property $path slack]
    set verdict ""
    if {$goal ne ""} {
      set verdict [expr {$slack < $goal ? " below the goal" : ""}]
      incr misses [expr {$slack < $goal}]
    }
    puts $listing [format "%s %s %.1f ps from %s to %s%s" $corner $name $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $verdict]
  }

  set slack [get_property [lindex $paths 0] slack]
  if {$goal eq ""} {
    puts $out [format "%s %s %.1f ps" $corner $name $slack]
  } elseif {$misses > 0} {
    puts $out [format "%s %s %.1f ps, FAIL: %d of %d paths below the goal of %.1f ps" $corner $name $slack \
      $misses [llength $paths] $goal]
  } else {
    puts $out [format "%s %s %.1f ps, goal %.1f ps met on %d paths" $corner $name $slack $goal [llength $paths]]
  }
  puts [format "eco timing: %s worst %s slack through the new cells %.1f ps" $corner $name $slack]
  report_checks -through $pins -path_delay $check -format full_clock_expanded > $report_dir/eco_metal_${name}_$corner.txt
}
close $listing

# Slew, load and fanout on every touched net against the libraries' and the constraints' limits. A new branch on a
# released net meets that net's driver as released, and the path timing above does not see its slew.
set limits $report_dir/eco_metal_limits_$corner.txt
file delete -force $limits
set in [open $::env(ECO_TOUCHED)]
set touched [lsearch -all -inline -not [split [read $in] \n] {}]
close $in
foreach name $touched {
  if {[[ord::get_db_block] findNet $name] eq "NULL"} {
    error "eco timing: no net $name"
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -net [get_nets $name] >> $limits
}
set in [open $limits]
set misses [regexp -all -line {VIOLATED} [read $in]]
close $in
if {$misses > 0} {
  puts $out [format "%s limits FAIL: %d slew, load or fanout checks over their limits on the %d touched nets, see %s" \
    $corner $misses [llength $touched] [file tail $limits]]
} else {
  puts $out [format "%s limits met on the %d touched nets" $corner [llength $touched]]
}
puts [format "eco timing: %s %d limit checks missed on the %d touched nets" $corner $misses [llength $touched]]
close $out
