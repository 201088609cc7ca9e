set start route
set hold_corner 1
source [file dirname [info script]]/setup.tcl
source flow/lib/top_clock.tcl
source flow/lib/top_report.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# extracted wires, both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
read_spef -corner slow $build/eco_before.spef
read_spef -corner fast $build/eco_before.spef
set ::clock_tree_built 1
read_sdc constraints/compactor.func.sdc
set_propagated_clock [all_clocks]
top_stage_figures eco_before
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $report_dir/eco_before_hold.txt

# net pins and places
proc routed_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}
set before [routed_net_pins]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repairs on extracted wires
remove_fillers
global_route -start_incremental
repair_electrical $scan_enable_port 0
repair_timing -setup -setup_margin $top_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin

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
set after [routed_net_pins]
set stale 0
dict for {name places} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $places} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr stale
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} { incr added }
}
puts "eco: $added cells added, $stale nets routed again"
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
}

set violations [router_violations $report_dir/eco_drc.rpt]
puts "eco: $violations router violations"
if {$violations > 0} {
  error "eco: $violations router violations left"
}

# fillers, supplies, track check
filler_placement $filler_cells
global_connect
check_placement -verbose
source [file dirname [info script]]/check_tracks.tcl

write_db $build/final.odb
write_def $build/final.def

# final timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef
read_sdc constraints/compactor.func.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/eco_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/eco_hold.txt
report_clock_skew > $report_dir/eco_skew.txt
top_stage_figures eco
