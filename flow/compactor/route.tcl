set start cts
source [file dirname [info script]]/setup.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/compactor.func.sdc

# global route
set_global_routing_layer_adjustment M2-M7 0.3
global_route -congestion_report_file $build/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental

# detailed route
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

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

write_db $build/final.odb
write_def $build/final.def
