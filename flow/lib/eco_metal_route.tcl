source flow/lib/settings.tcl
source flow/lib/procs.tcl

# Every net that the change leaves alone, and the kept wiring of a touched one, is a special net here, so the
# router sees it as fixed metal and moves none of it. The regular nets are the new ones and, for a touched net
# that gains pins, a net of one of its old pins and the new ones, all without wires.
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
# a kept net and its anchored part are two nets here, and the held wires are not checked against each other, so
# the router's check after the splice is the one that counts
puts "eco route: $violations router violations in the scratch layout"

write_def $::env(ECO_ROUTED_DEF)
