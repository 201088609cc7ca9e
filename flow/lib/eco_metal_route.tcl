source flow/lib/settings.tcl
source flow/lib/procs.tcl

# Every net that the change leaves alone is a special net here, with its wires as special wires, so the router
# sees it as fixed metal and moves none of it. Only the touched nets are regular nets, without wires.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  $inst setPlacementStatus FIRM
}

# the touched nets on the lower metals only
set bottom [lindex $::env(ECO_LAYERS) 0]
set top [lindex $::env(ECO_LAYERS) end]
set_routing_layers -signal $bottom-$top
# the held wires fill most tracks in the router's own count, so its congestion is passed and the detailed router,
# which sees the real shapes, decides
global_route -allow_congestion -congestion_report_file $report_dir/eco_metal_congestion.rpt
detailed_route -output_drc $report_dir/eco_metal_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
set violations [router_violations $report_dir/eco_metal_drc.rpt]
puts "eco route: $violations router violations"

write_def $::env(ECO_ROUTED_DEF)
