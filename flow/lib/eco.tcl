set block_name $::env(BLOCK)
source flow/lib/settings.tcl
source flow/lib/procs.tcl
set start_db $build_dir/5_route.odb
set ::clock_tree_built 1
source flow/$block_name/setup.tcl
set_propagated_clock [all_clocks]

source flow/$block_name/eco.tcl
report_stage 6_eco
