set start final
source [file dirname [info script]]/setup.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/compactor.func.sdc

# parasitics from the sign-off extraction
read_spef $::env(ECO_SPEF)

# hold and setup fixes on the routed design
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 5
repair_timing -setup
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
global_connect
source [file dirname [info script]]/check_tracks.tcl

write_db $build/eco.odb
write_def $build/eco.def
