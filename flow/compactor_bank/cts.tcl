source flow/lib/scan.tcl
source flow/lib/top_clock.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# the platform prices clock wire at 51 ohm/um; the tree is routed on M5 at 19
set_wire_rc -clock -layer M5

# macros join the register tree once it is built, so the builder does not give them a tree of their own
set macro_clocks [detach_macro_clocks fakeregfile_128x64 $macro_clock_pins]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters
set_propagated_clock [all_clocks]

# Each macro clock pin gets a buffer of its own beside it. Hung straight on the nearest leaf, a macro pin 60 um
# away loaded that leaf's registers with 25 fF and gave them 104 ps of clock slew at the typical corner.
estimate_parasitics -placement
set core_latency [register_latency clk]
puts "cts: [attach_macro_clocks $macro_clocks BUFx8_ASAP7_75t_R $core_latency] macro clock pins on buffers of their own"

# port budgets count from the registers' mean clock arrival once the tree stands
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
order_chains_by_clock $build_dir/scan_chains.txt $build_dir/scan_chains_final.txt
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_electrical scan_en 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/cts_hold.txt
report_check_types -max_slew -max_capacitance -violators > $report_dir/cts_electrical.txt
save_stage 4_cts
