set start pdn
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]

# blocks stay fixed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus LOCKED }
}

# SLVT for repair only
set_dont_use {*_ASAP7_75t_SL}

# placement and chain stitch
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# spare groups along the band between the bank rows, west to east
source flow/lib/spares.tcl
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_floor [expr {[$core yMin]}]
set band_ceiling [expr {[$core yMax]}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "compactor_bank"} {
    set box [$inst getBBox]
    if {[$box yMax] <= $core_middle} {
      set band_floor [expr {max($band_floor, [$box yMax])}]
    } else {
      set band_ceiling [expr {min($band_ceiling, [$box yMin])}]
    }
  }
}
lassign $spare_grid(compactor) columns rows
set centres [spare_grid [expr {[$core xMin] / double($dbu)}] [expr {$band_floor / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {$band_ceiling / double($dbu)}] $columns $rows]
insert_spare_groups $centres {clk lite_clk} $spare_reach $macro_halo $build/spares.txt
write_db $build/spares.odb

source flow/lib/top_scan.tcl
stitch_top_chains $build/scan_chains.txt $top_chains
global_placement -incremental -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# port buffers
# kept from repair, which otherwise took 15 of them out to gain setup slack
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|HB)} [$master getName]]} { set logic 1 }
  }
  if {!$logic} continue
  lassign [$bterm getFirstPinLocation] found x y
  regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ label
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${label}_port_buffer -net_name ${label}_port]
  set_dont_touch $buffer
  incr port_buffers
}
puts "place: $port_buffers port buffers"

# repair
repair_design
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
unset_dont_use {HB*xp*_ASAP7*}
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
set tree [scan_enable_tree $scan_enable_port]
puts "place: scan_en reaches [dict get $tree enables] enable pins over [dict get $tree nets] nets, the widest with [dict get $tree widest] loads"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
source [file dirname [info script]]/check_tracks.tcl

write_db $build/place.odb
write_def $build/placed.def
