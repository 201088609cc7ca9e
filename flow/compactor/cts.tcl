set start place
set hold_corner 1
source [file dirname [info script]]/setup.tcl
source flow/lib/top_clock.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# clock wire priced as M5, where the trees run, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# clk and lite_clk trees
# Clock gates may be copied, so that each copy clocks a nearby group from the tree's last levels. The write data gate
# had stood 144 ps ahead of the registers' mean with m_axi_bvalid on its enable, and the skew between gated groups
# drew about 1,600 hold buffers.
set macro_clocks [detach_macro_clocks fakeregfile_128x64 $macro_clock_pins]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters -clone_clock_gates
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_latency [register_latency clk]
# The macros hang on tree nets that drive buffers only, from a BUFx8 up. Eight macro buffers on one leaf's feed
# had made the registers below it 28 ps late, and the macros 48 ps late.
puts "cts: [branch_macro_clocks $macro_clocks BUFx12_ASAP7_75t_R BUFx4_ASAP7_75t_R $core_latency $macro_clock_lead 8 60] macro clock pins on branches of their own"

# bank branches
# the tree balances each bank pin against the bank's latest flop, so equal delay buffers bring the banks' mean
# back to the top's
set bank_insertion [read_block_insertion $build/bank_insertion.txt]
set bank_delays [delay_block_clocks compactor_bank clk $core_latency $bank_insertion $clock_root_buffer 12]
puts "cts: $bank_delays delay buffers in front of each bank clock pin"
trim_block_clocks compactor_bank clk {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set bank_fine [fine_delay_block_clocks compactor_bank clk $core_latency $bank_insertion {BUFx24_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}]
puts "cts: $bank_fine as the finer delay buffer in front of each bank clock pin"

# lite_clk root delay, up to the clk registers' mean at the slow corner
set lite_delays [delay_clock_root lite_clk [dict get $core_latency late mean] $clock_root_buffer 24]
puts "cts: $lite_delays delay buffers at the root of lite_clk"

# budgets on the built trees
set ::clock_tree_built 1
read_sdc constraints/compactor.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
order_chains_by_clock $build/scan_chains.txt $build/scan_chains_final.txt
estimate_parasitics -placement

# setup and hold repair
repair_timing -setup -setup_margin $top_setup_margin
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
