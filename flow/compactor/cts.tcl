set start place
set hold_corner 1
source [file dirname [info script]]/setup.tcl
source flow/lib/top_clock.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# the platform prices clock wire at 51 ohm/um; the trees are routed on M5 at 19
set_wire_rc -clock -layer M5

# clk and lite_clk get trees of their own; the banks' clock pins are sinks that bring the latest insertion delay
# of their timing views
set macro_clocks [detach_macro_clocks fakeregfile_128x64 $macro_clock_pins]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_latency [register_latency clk]
puts "cts: [attach_macro_clocks $macro_clocks BUFx8_ASAP7_75t_R $core_latency] macro clock pins on buffers of their own"

# bank branches
# The views give the tree the bank's latest flop, about 40 ps after the bank's mean at the slow corner, so the
# banks' flops would come before the top's. Every bank pin gets the same delay, as many buffers as bring the
# banks' mean nearest the top's, since the port budgets count from the mean of every register.
set bank_insertion [read_block_insertion $build/bank_insertion.txt]
set bank_delays [delay_block_clocks compactor_bank clk $core_latency $bank_insertion $clock_root_buffer 12]
puts "cts: $bank_delays delay buffers in front of each bank clock pin"
trim_block_clocks compactor_bank clk {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}

# lite_clk is delayed at its root until its registers meet the clk registers on average at the slow corner;
# the buffers scale with the tree's own, and hold repair takes what is left at the fast corner
set lite_delays [delay_clock_root lite_clk [dict get $core_latency late mean] $clock_root_buffer 24]
puts "cts: $lite_delays delay buffers at the root of lite_clk"

# port budgets now count from the built trees
set ::clock_tree_built 1
read_sdc constraints/compactor.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
order_chains_by_clock $build/scan_chains.txt $build/scan_chains_final.txt
estimate_parasitics -placement

# setup at the slow corner, hold at both
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
source flow/lib/top_report.tcl
report_clock_skew > $report_dir/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/cts_hold.txt
top_stage_figures cts

write_db $build/cts.odb
write_def $build/cts.def
