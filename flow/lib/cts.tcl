set block_name $::env(BLOCK)
source flow/lib/settings.tcl
source flow/lib/procs.tcl
set start_db $build_dir/3_3_detail_place.odb
source flow/$block_name/setup.tcl

source flow/$block_name/cts.tcl
report_stage 4_cts
