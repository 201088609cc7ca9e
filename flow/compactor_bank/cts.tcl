source flow/lib/scan.tcl
source flow/lib/top_clock.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock wire priced as M5, where the tree runs, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# macros join the tree after it is built
set macro_clocks [detach_macro_clocks fakeregfile_128x64 $macro_clock_pins]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters
set_propagated_clock [all_clocks]

# each macro clock pin gets its own buffer. A macro pin 60 um from its leaf, hung on it directly, put 25 fF on the
# leaf's registers and 104 ps of clock slew at the typical corner.
estimate_parasitics -placement
set core_latency [register_latency clk]
puts "cts: [attach_macro_clocks $macro_clocks BUFx8_ASAP7_75t_R $core_latency] macro clock pins on buffers of their own"

# budgets on the built tree
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]

# chain order and repair
estimate_parasitics -placement
order_chains_by_clock $build_dir/scan_chains.txt $build_dir/scan_chains_final.txt
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_electrical scan_en 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/cts_hold.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/cts_electrical.txt
save_stage 4_cts
