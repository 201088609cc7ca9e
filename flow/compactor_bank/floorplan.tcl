set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# core size from the synthesized area
set macros {}
set macro_area 0.0
set cell_area 0.0
set swap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[dict exists $scan_twins [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    set swap_area [expr {$swap_area + [master_area $twin] - [master_area $master]}]
  }
}
if {[llength $macros] == 0} {
  error "floorplan: the netlist holds no macro"
}
set placed_estimate [expr {($cell_area + $swap_area) * $layout_growth + $macro_area}]

# macro row in facing pairs
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
foreach mterm [$macro_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_layer [$pin_box getTechLayer]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    break
  }
}
set access_layer [$tech findRoutingLayer [expr {[$pin_layer getRoutingLevel] + 1}]]
set access_pitch [expr {double([$access_layer getPitch]) / $dbu}]
# one access track of play, because place_macro snaps each macro to its tracks
set macro_pitch [snap_up [expr {$macro_width + $access_pitch}] $site_width]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set macro_inputs 0
foreach mterm [$macro_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
    incr macro_inputs
  }
}
# channels sized for hold buffers
set buffer_area [master_area [[ord::get_db] findMaster $hold_buffer_master]]
set channel_cells [expr {2 * $macro_inputs * $hold_buffers_per_pin * $buffer_area}]
set channel_width [snap_up [expr {2 * $macro_halo + $channel_cells / ($macro_height * $channel_fill)}] $site_width]
set pairs [expr {[llength $macros] / 2}]
set singles [expr {[llength $macros] % 2}]
set row_width [expr {$pairs * (2 * $macro_pitch + $channel_width) + $singles * ($channel_width + $macro_pitch)}]

# frozen core, which the estimate and the macro row must fit
lassign $bank_frozen_core core_width core_height
set estimate_utilization [expr {$placed_estimate / ($core_width * $core_height)}]
if {$estimate_utilization > $target_utilization + $utilization_tolerance} {
  error [format "floorplan: the placed estimate needs %.1f%% of the frozen core" [expr {100 * $estimate_utilization}]]
}
if {$row_width > $core_width} {
  error [format "floorplan: the macro row of %.2f um is wider than the frozen core" $row_width]
}
set margin [snap_up $core_margin $row_height]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "floorplan: cells %.1f um2 (+%.1f scan), macros %.1f um2, core %.2f x %.2f um, channel %.2f um, estimate %.1f%%" \
  $cell_area $swap_area $macro_area $core_width $core_height $channel_width [expr {100 * $estimate_utilization}]]

# spare width widens the channels
set channels [expr {$pairs + $singles}]
set channel_width [snap_down [expr {$channel_width + ($core_width - $row_width) / $channels}] $site_width]

# macro slots, west to east
set slots {}
set x [expr {$margin + $access_pitch}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  lappend slots [list $x MY]
  lappend slots [list [expr {$x + $macro_pitch + $channel_width}] R0]
  set x [expr {$x + 2 * $macro_pitch + $channel_width}]
}
if {$singles} {
  lappend slots [list [expr {$x + $channel_width}] R0]
}

# pin span
set die_width [expr {$core_width + 2 * $margin}]
if {$pin_edge($block_name) ne "bottom"} {
  error "floorplan: the bank's macros stand against the north edge, so its pins must be on the bottom edge"
}
if {$pin_half($block_name) eq "east"} {
  set pin_begin [expr {$die_width / 2}]
  set pin_end [expr {$die_width - $margin}]
} else {
  set pin_begin $margin
  set pin_end [expr {$die_width / 2}]
}

# mask macro nearest the pins
set mask_macro_pattern *mask*
set mask_macros {}
set data_macros {}
foreach inst $macros {
  if {[string match $mask_macro_pattern [$inst getName]]} {
    lappend mask_macros $inst
  } else {
    lappend data_macros $inst
  }
}
if {[llength $mask_macros] != 1} {
  error "floorplan: [llength $mask_macros] instances match the mask macro pattern $mask_macro_pattern"
}
set pin_middle [expr {($pin_begin + $pin_end) / 2}]
set mask_slot 0
set best_distance 1e9
for {set index 0} {$index < [llength $slots]} {incr index} {
  set distance [expr {abs([lindex $slots $index 0] + $macro_width / 2 - $pin_middle)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set mask_slot $index
  }
}
set named {}
foreach inst $data_macros {
  lappend named [list [$inst getName] $inst]
}
set order {}
foreach item [lsort -dictionary -index 0 $named] {
  lappend order [lindex $item 1]
}
set order [linsert $order $mask_slot [lindex $mask_macros 0]]

# macros at the top of the core, pins on M4 tracks
set y_tracks [[$block findTrackGrid $pin_layer] getGridY]
set macro_top_limit [expr {round(($margin + $core_height) * $dbu) - [$macro_master getHeight]}]
foreach track $y_tracks {
  if {$track - $pin_y <= $macro_top_limit} {
    set macro_y [expr {double($track - $pin_y) / $dbu}]
  }
}

foreach inst $order slot $slots {
  lassign $slot slot_x orientation
  place_macro -macro_name [$inst getName] -location [list $slot_x $macro_y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
set pins [llength [$block getBTerms]]
set m3_pitch [expr {double([[$tech findLayer M3] getPitch]) / $dbu}]
set m3_places [expr {int(($pin_end - $pin_begin) / ($m3_pitch * $pin_min_distance_tracks))}]
set pin_layers M3
if {$pins > 0.9 * $m3_places} {
  lappend pin_layers M5
}
set_io_pin_constraint -direction input -region $pin_edge($block_name):$pin_begin-$pin_end
set_io_pin_constraint -direction output -region $pin_edge($block_name):$pin_begin-$pin_end
place_pins -ver_layers $pin_layers -hor_layers M4 -min_distance $pin_min_distance_tracks -min_distance_in_tracks
puts "floorplan: $pins pins on $pin_layers between x $pin_begin and $pin_end um"
