set block_name $::env(BLOCK)
source flow/lib/settings.tcl
source flow/lib/procs.tcl
set start_db $build_dir/4_cts.odb
set ::clock_tree_built 1
source flow/$block_name/setup.tcl
set_propagated_clock [all_clocks]

source flow/$block_name/route.tcl
report_stage 5_route
