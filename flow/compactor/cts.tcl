set start place
source [file dirname [info script]]/setup.tcl

# clock trees, estimated on M5 wires
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# port budgets now count from the built trees, so the constraints are read again
set ::clock_tree_built 1
read_sdc constraints/compactor.func.sdc
estimate_parasitics -placement

# setup, then hold with a small margin
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/cts.odb
