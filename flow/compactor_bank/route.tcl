set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

global_route -congestion_report_file $report_dir/route_congestion.rpt

# the port budgets' reference register is chosen again on routed wire lengths
estimate_parasitics -global_routing
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

global_route -start_incremental
repair_electrical scan_en 0
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# The layout reads a copy of the macro abstract whose M4 supply bars stop short of the pin edge. Once the
# nets are routed, the kit's bar ends come back as M4 blockages and the router mends the few wires that come
# too near them. With the blockages in place from the start, the router found no clean way onto the pins.
detailed_route -output_drc $report_dir/route_drc_layout.rpt
set bar_ends [block_supply_bar_ends fakeregfile_128x64 $::env(PNR_KIT_MACRO_LEF)]
puts "route: $bar_ends supply bar ends of the macros blocked on M4"
detailed_route -output_drc $report_dir/route_drc.rpt
save_stage 5_route
