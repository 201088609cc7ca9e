set start floorplan
source [file dirname [info script]]/setup.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# M7 straps stay at minimum width, since a wider one needs a reserved track's spacing. M7 and M8 are dense
# because the IR analysis puts each bank's whole current on one node of its M6 pins.
# The grid generator takes the offset as a strap's centre, so the offset names the first free track itself.
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch - $m7_width}] \
  -pitch [expr {$m7_strap_tracks * $m7_pitch}] -offset [expr {$m7_offset + $m7_pitch}]
add_pdn_stripe -grid top -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# bank M6 pins to M7
define_pdn_grid -name banks -macro -cells compactor_bank -voltage_domains CORE
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# write buffer macros
define_pdn_grid -name buffers -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

pdngen

# reserved M7 tracks for the core's buses
# blocked after the grid, because the grid generator drops the ground straps beside a blockage
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set half [ord::microns_to_dbu [expr {$m7_width / 2}]]
set top [[$block getDieArea] yMax]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
for {set x $m7_offset} {$x < $die_width} {set x [expr {$x + 3 * $m7_pitch}]} {
  set center [ord::microns_to_dbu $x]
  odb::dbObstruction_create $block $m7 [expr {$center - $half}] 0 [expr {$center + $half}] $top
}

# M7 straps run on past both ends. The grid generator ends each flush with its last via, which leaves the V7 cut
# of a minimum-width strap without enclosure.
set m7_extension [ord::microns_to_dbu 0.048]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      odb::dbSBox_create $swire $m7 [$box xMin] [expr {max(0, [$box yMin] - $m7_extension)}] \
        [$box xMax] [expr {min($top, [$box yMax] + $m7_extension)}] STRIPE
    }
  }
}

# checks
check_power_grid -net VDD
check_power_grid -net VSS
source [file dirname [info script]]/check_tracks.tcl

write_db $build/pdn.odb
