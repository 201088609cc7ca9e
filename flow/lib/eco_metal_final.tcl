source flow/lib/settings.tcl
source flow/lib/procs.tcl

# the patched layout from its DEF, as the database of the change
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(ECO_FINAL_DB)

# the router's own check of every wire, old and new
detailed_route -check_only -output_drc $report_dir/eco_metal_check.rpt
set violations [router_violations $report_dir/eco_metal_check.rpt]
puts "eco final: $violations router violations in the patched layout"
if {$violations > 0} {
  error "eco final: $violations router violations in the patched layout"
}
