set out $::env(FLAT_OUT)
set top_spef $::env(FLAT_TOP_SPEF)
set bank_spef $::env(FLAT_BANK_SPEF)
set sdc $::env(FLAT_SDC)
set macro $::env(FLAT_MACRO)
set path_count 10
file mkdir $out
file delete -force $out/result.txt

# inputs
set missing {}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) [list $top_spef $bank_spef $sdc]] {
  if {![file exists $file]} { lappend missing $file }
}
if {[llength $missing]} {
  error "flat timing: missing [join $missing {, }]"
}

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# every leaf needs a timing view; fill, decap and taps have none and carry no signal
set leaves 0
set physical 0
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  incr leaves
  if {[get_property $instance liberty_cell] ni {"" NULL}} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [get_property $instance ref_name]]} {
    incr physical
  } else {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
set banks [lsort [lmap bank [get_cells -filter "ref_name == $::env(FLAT_BANK)" *] { get_full_name $bank }]]

# parasitics: the top's, then the bank's once for each placement
read_spef $top_spef
foreach bank $banks {
  read_spef -path $bank $bank_spef
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set annotation_file [open $out/annotation.txt w]
puts $annotation_file $annotation
close $annotation_file

# a driver whose output has no load needs no parasitics; a net annotated only in part counts as missing
set unannotated {}
set partial {}
set dangling 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section full
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin ne "" && ($net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] < 2)} {
      incr dangling
    } else {
      lappend unannotated $name
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partial $name
  }
}

# with the tree taken as built, the constraints propagate the clocks and count the port budgets from them
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The shift constraints hold scan_en at 1, and so the test enable of every clock gate, at which the timer then
# stops the clock. The scan flops' own enables are held instead, so that the registers behind the gates are timed.
if {$::env(FLAT_MODE) eq "shift"} {
  set enables {}
  foreach pin [get_pins -hierarchical */SE] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend enables $pin
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $enables
}

proc through_macro {pins} {
  foreach pin $pins {
    if {[get_property [$pin instance] ref_name] eq $::macro} { return 1 }
  }
  return 0
}

# a path's pins run from its endpoint back to the clock source, and its data starts where the clock network ends
proc path_start {pins} {
  set start [lindex $pins 0]
  foreach pin $pins {
    if {![sta::is_clock $pin]} break
    set start $pin
  }
  return $start
}

proc worst_paths {kind delay args} {
  set lines {}
  foreach end [find_timing_paths -path_delay $delay {*}$args -group_path_count $::path_count -endpoint_path_count 1 -sort_by_slack] {
    set pins [lreverse [[$end path] pins]]
    set start [path_start $pins]
    set estimate [expr {[through_macro $pins] ? "estimate" : "-"}]
    set slack [format %.1f [sta::time_sta_ui [$end slack]]]
    lappend lines [list path $kind $slack [get_full_name $start] [get_full_name [lindex $pins end]] $estimate]
  }
  return [lrange [lsort -real -index 2 $lines] 0 [expr {$::path_count - 1}]]
}

set result {}
lappend result [list leaves $leaves physical $physical unlinked [llength $unlinked]]
foreach instance [lrange $unlinked 0 9] {
  lappend result [list unlinked $instance]
}
lappend result [list banks {*}$banks]
lappend result [list annotation unannotated [llength $unannotated] partial [llength $partial] dangling $dangling]
foreach name [lrange [concat $unannotated $partial] 0 9] {
  lappend result [list unannotated $name]
}
lappend result [list setup [format %.1f [worst_slack -max]] [format %.1f [total_negative_slack -max]]]
lappend result [list hold [format %.1f [worst_slack -min]] [format %.1f [total_negative_slack -min]]]
lappend result {*}[worst_paths setup max]
lappend result {*}[worst_paths hold min]

# the macros have a typical view only, so every path that starts or ends at one is an estimate
set macros [get_cells -hierarchical -filter "ref_name == $macro" *]
foreach {kind delay} {setup max hold min} {
  foreach side {-from -to} {
    lappend result {*}[lrange [worst_paths ${kind}_macro $delay $side $macros] 0 1]
  }
}

# clk arrival at every register, by level; macros are no registers of the tree
set levels {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] ref_name] eq $macro} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  set name [get_full_name $pin]
  set level top
  foreach bank $banks {
    if {[string match $bank/* $name]} { set level $bank }
  }
  dict lappend levels $level $arrival
}
dict for {level arrivals} $levels {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend result [list clock $level [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [format %.2f $mean] [tcl::mathfunc::max {*}$arrivals]]
}

# Every end of a search is read before the next search starts, because a search with -from or -through can
# free the paths that an earlier one returned.
proc worst_ends {count args} {
  set worst [dict create setup {} hold {}]
  set reached [dict create setup {} hold {}]
  foreach end [find_timing_paths -path_delay min_max {*}$args -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set kind [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
    dict set reached $kind [$end pin] 1
    set slack [sta::time_sta_ui [$end slack]]
    set known [dict get $worst $kind]
    if {[llength $known] && $slack >= [lindex $known 0]} continue
    set pins [lreverse [[$end path] pins]]
    dict set worst $kind [list $slack [path_start $pins] [lindex $pins end] [expr {[through_macro $pins] ? "estimate" : "-"}]]
  }
  set ends {}
  foreach kind {setup hold} {
    lappend ends $kind [dict get $worst $kind] [dict size [dict get $reached $kind]]
  }
  return $ends
}

proc path_fields {path} {
  if {![llength $path]} { return {none - - -} }
  lassign $path slack start end estimate
  return [list [format %.1f $slack] [get_full_name $start] [get_full_name $end] $estimate]
}

# boundary slack of every bank by port group, with no limit below the design's endpoint count
set endpoint_count [sta::endpoint_count]
set port_groups {
  bcast_in {bcast_*}
  drain_ready {drain_ready}
  drain_out {drain_valid drain_last drain_data[*] drain_strobe[*] drain_tag[*] drain_waves[*]}
  status_out {status_*}
  rst_n {rst_n}
  scan_en {scan_en}
  scan_in {scan_in[*]}
  scan_out {scan_out[*]}
}
foreach bank $banks {
  dict for {group names} $port_groups {
    set pins [get_pins -quiet [lmap name $names { string cat $bank/ $name }]]
    set ends [expr {[llength $pins] ? [worst_ends $endpoint_count -through $pins] : {setup {} 0 hold {} 0}}]
    foreach {kind path count} $ends {
      lappend result [list boundary $bank $group $kind {*}[lrange [path_fields $path] 0 2] $count [llength $pins]]
    }
  }
}

# worst path of each class
set bank_registers {}
set top_registers {}
set top_clk_registers {}
set clk_registers {}
foreach register [all_registers -clock clk -edge_triggered] {
  dict set clk_registers $register 1
}
foreach register [all_registers -edge_triggered] {
  if {[get_property $register ref_name] eq $macro} continue
  set name [get_full_name $register]
  set level top
  foreach bank $banks {
    if {[string match $bank/* $name]} { set level bank }
  }
  if {$level eq "bank"} {
    lappend bank_registers $register
  } else {
    lappend top_registers $register
    if {[dict exists $clk_registers $register]} { lappend top_clk_registers $register }
  }
}
set registers [concat $bank_registers $top_registers]
set path_classes [list \
  bank_internal [list -from $bank_registers -to $bank_registers] \
  top_internal [list -from $top_clk_registers -to $top_clk_registers] \
  top_to_bank [list -from $top_registers -to $bank_registers] \
  bank_to_top [list -from $bank_registers -to $top_registers] \
  input_to_register [list -from [all_inputs -no_clocks] -to $registers] \
  register_to_output [list -from $registers -to [all_outputs]] \
  into_macro [list -to $macros] \
  out_of_macro [list -from $macros] \
  lite_to_clk [list -from [get_clocks lite_clk] -to [get_clocks clk]] \
  clk_to_lite [list -from [get_clocks clk] -to [get_clocks lite_clk]]]

# classes.txt keeps each report's header, its data path from the startpoint on, and its slack
proc excerpt {report start} {
  set lines [split [string trim $report \n] \n]
  set header [lsearch -regexp $lines {^Path Type}]
  set first [lsearch -regexp $lines {^-+$}]
  set name " [get_full_name $start] ("
  for {set index [expr {$header + 1}]} {$index < [llength $lines]} {incr index} {
    if {[string first $name [lindex $lines $index]] >= 0} {
      set first $index
      break
    }
  }
  set slack [lsearch -inline -regexp $lines {slack \(}]
  set columns [lrange $lines [expr {$header + 2}] [expr {$header + 3}]]
  return [concat [lrange $lines 0 $header] $columns [lrange $lines $first [expr {$first + 11}]] [list $slack]]
}

set class_file [open $out/classes.txt w]
dict for {class selection} $path_classes {
  set ends [worst_ends 1 {*}$selection]
  foreach {kind path count} $ends delay {max min} {
    set fields [path_fields $path]
    lappend result [list class $class $kind {*}$fields]
    puts $class_file "$class $kind [lindex $fields 0] [lindex $fields 3]"
    if {[llength $path]} {
      lassign $path slack start end
      # the report runs in the scope of with_output_to_variable, so it takes its objects ready substituted
      with_output_to_variable report [list report_checks -from $start -to $end -path_delay $delay -format full_clock_expanded]
      puts $class_file [join [excerpt $report $start] \n]
    }
    puts $class_file ""
  }
}
close $class_file

# timed endpoints, and those that fail
set ends [dict create setup {} hold {}]
foreach end [find_timing_paths -path_delay min_max -group_path_count $endpoint_count -endpoint_path_count 1] {
  set kind [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
  set slack [$end slack]
  set pin [$end pin]
  if {![dict exists $ends $kind $pin] || $slack < [dict get $ends $kind $pin]} {
    dict set ends $kind $pin $slack
  }
}
dict for {kind slacks} $ends {
  set failing [llength [lmap slack [dict values $slacks] { if {$slack >= 0} continue; set slack }]]
  lappend result [list endpoints $kind [dict size $slacks] $failing]
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold.txt

set file [open $out/result.txt.new w]
foreach fields $result {
  puts $file [join $fields \t]
}
close $file
file rename -force $out/result.txt.new $out/result.txt
