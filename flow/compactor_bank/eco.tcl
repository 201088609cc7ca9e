set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# extracted wires
read_extraction 6_eco_before
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]
timing_figures eco_before scan_en 0
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/eco_before_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/eco_before_hold.txt

# repairs on extracted wires
set before [net_signatures]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_electrical scan_en 0
repair_timing -setup -setup_margin $bank_setup_margin -skip_last_gasp -skip_cell_moves
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves

# chain end buffers
# Hold repair before routing put a buffer between the last flop of some chains and the scan_out port buffer. On the
# routed wires that branch meets hold without it, and the buffer costs the slow corner about 35 ps on paths with
# the least setup slack. Each goes where its fast-corner delay leaves the port's hold above twice the margin.
set chain_end_buffers {}
foreach port [get_ports {scan_out[*]}] {
  set port_buffer [lindex [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]] 0]
  if {$port_buffer eq ""} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $port_buffer]/A]] -filter "direction == output"]
  set candidate [get_cells -of_objects $driver]
  if {![string match hold* [get_full_name $candidate]] || [llength [get_pins -of_objects [get_nets -of_objects $driver]]] != 2} {
    continue
  }
  set hold [get_property [lindex [find_timing_paths -to $port -path_delay min -corner fast] 0] slack]
  set input [get_pins [get_full_name $candidate]/A]
  set delay [expr {min([get_property $driver arrival_min_rise], [get_property $driver arrival_min_fall])
    - min([get_property $input arrival_min_rise], [get_property $input arrival_min_fall])}]
  if {$hold - $delay >= 2 * $eco_hold_margin} {
    lappend chain_end_buffers [get_full_name $candidate]
  }
}
if {[llength $chain_end_buffers] > 0} {
  remove_buffers {*}$chain_end_buffers
}
puts "eco: [llength $chain_end_buffers] chain end buffers taken out"

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# reroute changed nets
set after [net_signatures]
set stale 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr stale
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $stale nets routed again"
global_route -end_incremental

# as in the routing stage, the changed nets first reach the macro pins without the bar-end blockages
puts "eco: [unblock_supply_bar_ends fakeregfile_128x64] supply bar ends of the macros opened"
detailed_route -output_drc $report_dir/eco_drc_layout.rpt
puts "eco: [block_supply_bar_ends fakeregfile_128x64 $::env(PNR_KIT_MACRO_LEF)] supply bar ends blocked again"
detailed_route -output_drc $report_dir/eco_drc.rpt
set violations [router_violations $report_dir/eco_drc.rpt]
if {$violations > 0} {
  error "eco: $violations router violations left"
}

# fillers
filler_placement $filler_cells
check_placement -verbose
global_connect

save_stage 6_eco
file copy -force $build_dir/6_eco.def $build_dir/final.def

# final timing
read_extraction 6_eco
timing_figures eco_after scan_en 0
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/eco_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/eco_hold.txt
