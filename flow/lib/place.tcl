set block_name $::env(BLOCK)
source flow/lib/settings.tcl
source flow/lib/procs.tcl
source flow/lib/scan.tcl
set start_db $build_dir/2_3_scan_swap.odb
source flow/$block_name/setup.tcl
source flow/$block_name/scan.tcl

source flow/$block_name/place.tcl
report_stage 3_place
