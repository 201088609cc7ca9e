set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# placement and chain stitch
global_placement -timing_driven -routability_driven -density $place_density
save_stage 3_1_global_place

# spare groups over the logic below the macros and in the pin channels between them
source flow/lib/spares.tcl
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set macros [lsort -real -index 0 $macros]
set macro_floor [tcl::mathfunc::min {*}[lmap macro $macros { lindex $macro 1 }]]
lassign $spare_grid($block_name) columns rows
set centres [spare_grid [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {$macro_floor - $macro_halo}] $columns $rows]
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
  if {[lindex $right 0] - [lindex $left 2] > 4 * $macro_halo} {
    lappend centres [list [expr {([lindex $left 2] + [lindex $right 0]) / 2}] [expr {([lindex $left 1] + [lindex $left 3]) / 2}]]
  }
}
insert_spare_groups $centres [list $scan_clock] $spare_reach $macro_halo $build_dir/spares.txt
save_stage 3_1_spares

stitch_scan_chains $build_dir/scan_chains.txt
save_stage 3_2_scan_stitch

# pins again, now that scan ports have loads
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers} {
        lappend pin_layers $layer
      }
    }
  }
}
place_pins -ver_layers $pin_layers -hor_layers M4 -min_distance $pin_min_distance_tracks -min_distance_in_tracks

global_placement -incremental -timing_driven -routability_driven -density $place_density

# port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# repair, scan_en tree included
estimate_parasitics -placement
repair_electrical $scan_enable_port 0
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

# scan_en tree
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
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
puts "place: scan_en reaches $enables enable pins over $tree_nets nets, the widest with $widest loads"

save_stage 3_3_detail_place
file copy -force $build_dir/3_3_detail_place.odb $build_dir/placed.odb
file copy -force $build_dir/3_3_detail_place.def $build_dir/placed.def

set routable [check_routability -allow_congestion -report_file $report_dir/place_congestion.rpt]
puts "place: global routing [expr {$routable ? "fits" : "overflows, see place_congestion.rpt"}]"

# SLVT share
set figures [design_area_figures]
if {[dict get $figures slvt_cells] > $slvt_share_limit * [dict get $figures cells]} {
  error "place: [dict get $figures slvt_cells] of [dict get $figures cells] cells are SLVT, over the share of $slvt_share_limit"
}
