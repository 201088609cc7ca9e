source flow/lib/scan.tcl
source flow/lib/top_clock.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock wire priced as M5, where the tree runs, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# macros join the tree after it is built
# The skew is bounded, since without a bound the routed bank's registers spread over 51 ps at SS, and with a bound
# of 40 ps over 40 ps. With the spare groups in, a bound of 40 left one leaf of the free-slot registers a buffer
# deeper and 34 ps after the bank's mean at SS, while 30 keeps every register within 22 ps of it.
set macro_clocks [detach_macro_clocks fakeregfile_128x64 $macro_clock_pins]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters -max_skew 30
set_propagated_clock [all_clocks]

# each pair of facing macros gets a buffer beside its pins, since a macro pin hung on a leaf 60 um away put 25 fF on
# the leaf's registers and 104 ps of clock slew at the typical corner
estimate_parasitics -placement
set core_latency [register_latency clk]
puts "cts: [branch_macro_clocks $macro_clocks BUFx12_ASAP7_75t_R BUFx4_ASAP7_75t_R $core_latency $macro_clock_lead 4 300] macro clock pins on branches of their own"

# budgets on the built tree
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]

# chain order and repair
estimate_parasitics -placement
order_chains_by_clock $build_dir/scan_chains.txt $build_dir/scan_chains_final.txt
estimate_parasitics -placement
repair_timing -setup -setup_margin $bank_setup_margin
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
