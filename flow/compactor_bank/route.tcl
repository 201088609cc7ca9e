set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

global_route -congestion_report_file $report_dir/route_congestion.rpt

# budgets on global routes
estimate_parasitics -global_routing
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# repair on global routes
global_route -start_incremental
repair_electrical scan_en 0
repair_timing -setup -setup_margin $bank_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# detailed route
# the layout's macro abstract has its M4 supply bars cut short of the pins, because with the kit's bars the
# router found no clean way onto them. The bar ends come back as blockages after the first pass.
detailed_route -output_drc $report_dir/route_drc_layout.rpt
set bar_ends [block_supply_bar_ends fakeregfile_128x64 $::env(PNR_KIT_MACRO_LEF)]
puts "route: $bar_ends supply bar ends of the macros blocked on M4"
detailed_route -output_drc $report_dir/route_drc.rpt

# knots at the bar ends
# A pin wire that the blockages catch is not moved off them by more passes. Its net is routed again as in the
# first two passes, onto the pins without the blockages and then mended with them.
set violations [router_violations $report_dir/route_drc.rpt]
if {$violations > 0} {
  set nets [violation_nets $report_dir/route_drc.rpt]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route: $violations router violations, [llength $nets] nets routed again"
  unblock_supply_bar_ends fakeregfile_128x64
  detailed_route -output_drc $report_dir/route_drc_knots.rpt
  block_supply_bar_ends fakeregfile_128x64 $::env(PNR_KIT_MACRO_LEF)
  detailed_route -output_drc $report_dir/route_drc.rpt
}
set violations [router_violations $report_dir/route_drc.rpt]
if {$violations > 0} {
  error "route: $violations router violations left"
}
save_stage 5_route
