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

# gaps take fillers of their neighbours' threshold flavour
set fillers {}
foreach flavour {R L SL} {
  foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${filler}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
source [file dirname [info script]]/check_tracks.tcl

write_db $build/eco.odb
write_def $build/eco.def
