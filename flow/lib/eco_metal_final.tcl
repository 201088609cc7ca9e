source flow/lib/settings.tcl
source flow/lib/procs.tcl

# the patched layout from its DEF, as the database of the change
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# The flow's databases carry the platform's layer and via resistance, which a DEF does not. Without them the
# database read back here extracted 23% more wire resistance than the released one for the same wires. The
# values are in the units of the first library read, as in the flow.
read_liberty $::env(ECO_UNITS_LIB)
source $platform_dir/setRC.tcl

# dont_touch as the edited database had it
set block [ord::get_db_block]
set in [open $::env(ECO_DONT_TOUCH)]
set kept 0
foreach line [split [read $in] \n] {
  lassign $line kind name
  if {$kind eq "instance"} {
    set object [$block findInst $name]
  } elseif {$kind eq "net"} {
    set object [$block findNet $name]
  } else {
    continue
  }
  if {$object eq "NULL"} {
    error "eco final: no $kind $name to keep dont_touch"
  }
  $object setDoNotTouch 1
  incr kept
}
close $in
puts "eco final: dont_touch on $kept instances and nets"
write_db $::env(ECO_FINAL_DB)

# the router's own check of every wire, old and new
detailed_route -check_only -output_drc $report_dir/eco_metal_check.rpt
set violations [router_violations $report_dir/eco_metal_check.rpt]
puts "eco final: $violations router violations in the patched layout"
if {$violations > 0} {
  error "eco final: $violations router violations in the patched layout"
}
