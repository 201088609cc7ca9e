set start cts
set hold_corner 1
source [file dirname [info script]]/setup.tcl
source flow/lib/top_clock.tcl
source flow/lib/top_report.tcl
set ::clock_tree_built 1
read_sdc constraints/compactor.func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# routing layers
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# global route and repair
# the margins cover extraction, which read setup about 8 ps and hold up to 14 ps worse than the global routes
set_global_routing_layer_adjustment M2-M7 0.3
global_route -congestion_report_file $report_dir/route_congestion.rpt
source [file dirname [info script]]/band_cut.tcl
band_cut_report $report_dir/band_cut.txt $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_electrical $scan_enable_port 0
repair_timing -setup -setup_margin $top_setup_margin
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
top_stage_figures global_route

# slack floor for detailed routing
set slack_floor -20.0
foreach {check corner} {-max slow -min fast} {
  set slack [worst_slack $check -corner $corner]
  if {$slack < $slack_floor} {
    error "route: worst slack [format %.1f $slack] ps ($check, $corner) on global routes, below $slack_floor ps"
  }
}

# antennas on global routes
set antennas [check_antennas -report_file $report_dir/route_antenna_global.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# detailed route
# the layout's macro abstract has its M4 supply bars cut short of the pins. The kit's bar ends come back as
# blockages after the first pass, and the second pass mends the wires too near them.
detailed_route -output_drc $report_dir/route_drc_layout.rpt -bottom_routing_layer M2 -top_routing_layer M7
set bar_ends [block_supply_bar_ends fakeregfile_128x64 $platform/lef/fakeregfile_128x64.lef]
puts "route: $bar_ends supply bar ends of the macros blocked on M4"
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
set antennas [check_antennas -report_file $report_dir/route_antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
}

set drc [open $report_dir/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc]]
close $drc
puts "route: $violations router violations"

# fillers, supplies, track check
filler_placement $filler_cells
global_connect
check_placement -verbose
source [file dirname [info script]]/check_tracks.tcl

write_db $build/route.odb
write_def $build/routed.def

# routed timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef
read_sdc constraints/compactor.func.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/route_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/route_hold.txt
report_clock_skew > $report_dir/route_skew.txt
top_stage_figures route
