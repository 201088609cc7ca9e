set block_name $::env(BLOCK)
source flow/lib/settings.tcl
source flow/lib/procs.tcl
source flow/lib/scan.tcl
source flow/$block_name/setup.tcl

source flow/$block_name/floorplan.tcl
save_stage 2_1_floorplan

source flow/$block_name/pdn.tcl
save_stage 2_2_pdn

source flow/$block_name/scan.tcl
swap_scan_flops $scan_twins
save_stage 2_3_scan_swap
report_stage 2_floorplan
