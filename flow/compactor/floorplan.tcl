set start netlist
source [file dirname [info script]]/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# outline from the bank abstract
set site_width 0.054
set row_height 0.270
set bank_master [$db findMaster compactor_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set east_x [expr {floor(($bank_width + 12.0) / $site_width) * $site_width}]
set band_bottom [expr {ceil($bank_height / $row_height - 1e-6) * $row_height}]
set band_top [expr {$band_bottom + ceil(70.0 / $row_height - 1e-6) * $row_height}]
set die_width [expr {$east_x + $bank_width}]
set die_height [expr {$band_top + $bank_height}]
if {$die_height / $die_width > 1.3 || $die_width / $die_height > 1.3} {
  error "floorplan: outline $die_width x $die_height is beyond an aspect of 1.3"
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
puts [format "floorplan: outline %.3f x %.3f um, band %.3f to %.3f um, channel %.3f um" \
  $die_width $die_height $band_bottom $band_top [expr {$east_x - $bank_width}]]

# tracks, reserved M7 left out
set tracks [open $platform/openRoad/make_tracks.tcl]
foreach line [split [read $tracks] "\n"] {
  if {![string match "make_tracks M7 *" $line]} { eval $line }
}
close $tracks
foreach free {1 2} {
  make_tracks M7 -x_offset [expr {$m7_offset + $free * $m7_pitch}] -x_pitch [expr {3 * $m7_pitch}] \
    -y_offset $m7_offset -y_pitch $m7_pitch
}

# banks, ports toward the band
set spots [list \
  [list 0 $band_top R0] \
  [list $east_x $band_top MY] \
  [list 0 0 MX] \
  [list $east_x 0 R180]]
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "compactor_bank"} continue
  $inst getName
}]]
if {[llength $banks] != 4} { error "floorplan: expected four banks, found [llength $banks]" }
foreach name $banks spot $spots {
  lassign $spot x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# write buffer macros
set macro_width 8.36
set macro_height 33.6
set pin_channel 10.0
set gap 2.0
set buffers [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  $inst getName
}]]
set row_width [expr {5 * $macro_width + 2 * $pin_channel + 2 * $gap}]
set x [expr {$die_width - 22.0 - $row_width}]
set y [expr {round(($band_bottom + ($band_top - $band_bottom - $macro_height) / 2) / $row_height) * $row_height}]
foreach name $buffers orientation {MY R0 MY R0 MY} step [list $pin_channel $gap $pin_channel $gap 0] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set x [expr {$x + $macro_width + $step}]
}

# M5 is blocked over each macro's pin edge, so the pins are reached on M4 from the channel. A via dropped from M5
# lands too near the kit's M4 supply bars, which end 0.024 um inside the pins.
set m5 [[ord::get_db_tech] findLayer M5]
set edge_clearance 0.024
set edge_depth 0.3
foreach name $buffers {
  set box [[$block findInst $name] getBBox]
  set orientation [[$block findInst $name] getOrient]
  if {$orientation eq "R0"} {
    set left [expr {[$box xMin] - [ord::microns_to_dbu $edge_clearance]}]
    set right [expr {[$box xMin] + [ord::microns_to_dbu $edge_depth]}]
  } else {
    set left [expr {[$box xMax] - [ord::microns_to_dbu $edge_depth]}]
    set right [expr {[$box xMax] + [ord::microns_to_dbu $edge_clearance]}]
  }
  odb::dbObstruction_create $block $m5 $left [$box yMin] $right [$box yMax]
}

# rows and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

set_routing_layers -signal M2-M7 -clock M2-M7

# no rows in the channels, since a buffer there pulls its nets across the banks
set channel_left [ord::microns_to_dbu $bank_width]
set channel_right [ord::microns_to_dbu $east_x]
set band_low [ord::microns_to_dbu $band_bottom]
set band_high [ord::microns_to_dbu $band_top]
proc in_channel {box} {
  upvar channel_left left channel_right right band_low low band_high high
  return [expr {[$box xMin] >= $left && [$box xMax] <= $right && ([$box yMax] <= $low || [$box yMin] >= $high)}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [in_channel [$inst getBBox]]} { odb::dbInst_destroy $inst }
}
foreach row [$block getRows] {
  if {[in_channel [$row getBBox]]} { odb::dbRow_destroy $row }
}

# scan pin tracks
# every other free track stays empty, because the global router cannot jog sideways over a bank when three pins
# share a routing cell
proc scan_tracks {left right} {
  global m7_offset m7_pitch m7_strap_tracks
  set places {}
  set first [expr {int(ceil(($left + 1.0 - $m7_offset) / $m7_pitch))}]
  for {set track $first} {$m7_offset + $track * $m7_pitch < $right - 1.0} {incr track} {
    if {$track % 6 == 1 && ($track / 3) % ($m7_strap_tracks / 3) != 0} {
      lappend places [expr {$m7_offset + $track * $m7_pitch}]
    }
  }
  return $places
}

# scan pins below the bank pins they serve
set die_middle [expr {$die_width / 2}]
set wanted {}
foreach port [get_ports {scan_en scan_in[*] scan_out[*]}] {
  set name [get_full_name $port]
  set target $die_middle
  set net [[$block findBTerm $name] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "compactor_bank"} {
        lassign [$iterm getAvgXY] found x y
        if {$found} { set target [ord::dbu_to_microns $x] }
        break
      }
    }
  }
  lappend wanted [list $name $target]
}
set open_tracks(west) [scan_tracks 0 $bank_width]
set open_tracks(east) [scan_tracks $east_x $die_width]
set sides {west east}
set next_side 0
foreach item [lsort -real -index 1 $wanted] {
  lassign $item name target
  if {$target < $die_middle - 1.0} {
    set side west
  } elseif {$target > $die_middle + 1.0} {
    set side east
  } else {
    set side [lindex $sides $next_side]
    set next_side [expr {1 - $next_side}]
  }
  if {[llength $open_tracks($side)] == 0} { error "floorplan: no free M7 track left for $name over the $side bank" }
  set best 0
  set best_distance 1e9
  for {set index 0} {$index < [llength $open_tracks($side)]} {incr index} {
    set distance [expr {abs([lindex $open_tracks($side) $index] - $target)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set x [lindex $open_tracks($side) $best]
  set open_tracks($side) [lreplace $open_tracks($side) $best $best]
  place_pin -pin_name $name -layer M7 -location [list $x 0.2] -pin_size [list $m7_width 0.4]
}
puts "floorplan: [llength $wanted] scan pins on M7, [llength $open_tracks(west)] and [llength $open_tracks(east)] free tracks left west and east"

# other pins by edge
set west [lmap port [get_ports {ray_* retire_*}] { get_full_name $port }]
set east [lmap port [get_ports {m_axi_*}] { get_full_name $port }]
set south [lmap port [get_ports {s_axil_* clk lite_clk rst_n lite_rst_n}] { get_full_name $port }]
set_io_pin_constraint -pin_names $west -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names $east -region right:$band_bottom-$band_top
# south pins keep 1 um from the banks, whose abstracts block every layer to the edge
set_io_pin_constraint -pin_names $south -region bottom:[expr {$bank_width + 1.0}]-[expr {$east_x - 1.0}]
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 0.144

# scan flops
swap_scan_flops $scan_twins

write_db $build/floorplan.odb
