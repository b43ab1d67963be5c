# Flow settings by stage

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set slow_corner SS
set fast_corner FF
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4* *DFFLQx4* *DFFASRHQN* *DHLx* *DLLx*}
set macro_masters {fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64}

# Floorplan
# Outline fixed at RTL freeze by the specification's limits (68,964 um2 at most), sized then for cells at 63% of the
# area outside macros, halos and channels at 2:1
set outline_width 371.25
set outline_height 185.76
set utilization 0.63
set aspect_ratio 2.0
set channel_track_use 0.8
set channel_layers {M3 M5 M7}
set end_margin 0.0
set spine_width 8.0
set macro_halo 1.0
# Share of the channel's spare width on the byte-valid macro's pin side, which also takes the west line macro's pins
set valid_pin_side 0.56
# Depth of the cell-free mouth below each channel, where its 1,042 nets turn into the band
set mouth_depth 28.0
set tap_distance 20.0

# Pins
set west_east_pin_layers {M4 M6}
set north_south_pin_layers {M5 M7}

# Power grid
set supply_voltage 0.7
set typical_corner TT
set top_strap_resistance 0.01
# Macro power is the macros' Liberty power at the workload's activity (3.1, 3.1 and 6.1 mW), rounded up
set macro_power_mw {fakeram7_64x256 3.2 fakeram7_64x28 3.2 fakeregfile_64x64 6.2}
set rail_width 0.018
set strap_layers {M8 M9}
set strap_width 1.6
set strap_pitch 6.0
set macro_strap_layer M5
set macro_strap_width 0.408
set macro_strap_pitch 1.0
# The small tag macro draws as much as a line macro, so it takes more straps, all at the back edge
set macro_straps {fakeram7_64x256 2 fakeram7_64x28 6 fakeregfile_64x64 6}
set macro_strap_inset 0.5
set macro_top_strap_pitch 4.0

# Scan
set scan_chains_core 31
set scan_chain_ring 31
# Match the reset synchronizers by instance, since the flat names do not carry their module's name
set sync_first_stages {*sync_stage1* u_core_reset.stage1* u_ring_reset.stage1*}

# Placement
# Start signals on M2, since M1 holds the cells' pins and rails
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set place_density 0.68
set setup_margin 0

# Extra settings of setup repair, given by the tool hooks
set repair_setup_config {}
set hold_buffer_delay 15

# Clock tree and repair
set macro_clock_advance 40
set clock_tree_options {}
set clock_wire_layer M5
set hold_margin 5

# Routing
set route_hold_buffer_percent 15
set route_adjustments {M2 0.4 M3 0.2 M4 0.3 M5 0.15 M6 0.35 M7 0.15}
set filler_cells {DECAP*_ASAP7_75t_R FILLER*_ASAP7_75t_R}
