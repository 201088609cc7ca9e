set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set platform_dir $::env(PLATFORM_DIR)

# kit
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set hold_buffer_master BUFx2_ASAP7_75t_R

# weak cells out, hold delay cells allowed
# The DC clock gates ask about 60 ps of enable setup at SS against 37 ps for the plain ones, and their enables come
# from late inputs.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7* ICGx*DC_ASAP7*}
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# scan twins
set scan_twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_chain_limit 350
# a chain end may stand this much farther from its port than the flop it replaces, in um
set scan_tail_reach 15

# floorplan
set target_utilization 0.50
set utilization_tolerance 0.05
# The bank's core was set at RTL freeze from the placed, scanned bank of that time, which gives the die of
# 138.078 x 138.240 um. The outline never grows, so later RTL is checked against it and does not resize it.
set bank_frozen_core {135.918 136.080}
# allowance for tree, hold and repair buffers
set layout_growth 1.15
set core_margin 1.08
set macro_halo 1.0
set hold_buffers_per_pin 5
set channel_fill 0.6
set pin_min_distance_tracks 2

# bank ports toward the band
set pin_edge(compactor_bank) bottom
set pin_half(compactor_bank) east
set top_layer(compactor_bank) M6

# power grid
set rail_width 0.018
set strap_pitch 5.4

# placement
set place_density 0.62
set slew_margin 20
# port buffers must not be hold delay cells, which layout allows
set port_buffer BUFx2_ASAP7_75t_R
set slvt_share_limit 0.28

# spare groups: a grid over each level's logic, one more group in each macro pin channel of the bank
set spare_reach 30
set spare_clock_registers 20
set spare_grid(compactor_bank) {3 4}
set spare_grid(compactor) {7 2}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set macro_clock_pins {rclk wclk}
set hold_margin 5

# macros clocked ahead of the registers, for their 50 ps of hold
set macro_clock_lead 20

# setup repair past the sign-off goals of 40 ps at the top and 50 ps in the bank. The top keeps 20 ps more, since
# flat timing counts its port budgets from the mean of every register, which the banks' flops put 12 ps later.
# The bank's 70 ps hold the broadcast input paths clear of release 1.2's figure, which the tighter clock tree of
# the spare layout took to +57.7 ps at sign-off with 55.
set top_setup_margin 60
set bank_setup_margin 70

# routed design
set eco_hold_margin 5

# fillers in every flavour, since each gap is filled in its neighbours' flavour
set filler_cells {}
foreach flavour {R L SL} {
  foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${filler}_ASAP7_75t_$flavour
  }
}
