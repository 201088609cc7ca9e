set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

global_route -congestion_report_file $report_dir/route_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

detailed_route -output_drc $report_dir/route_drc.rpt
filler_placement $filler_cells
check_placement -verbose
global_connect

save_stage 5_route
file copy -force $build_dir/5_route.def $build_dir/final.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_checks -path_delay max -group_path_count 5 > $report_dir/route_setup.txt
report_checks -path_delay min -group_path_count 5 > $report_dir/route_hold.txt
