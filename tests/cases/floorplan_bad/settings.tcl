# Layout settings, by stage

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_tags {R L SL}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# outline
set target_utilization 0.53
set aspect_ratio 1.5
set notch_width_share 0.55
set notch_height_share 0.5
set notch_keepout 2.0
set outline {183.060 122.040}
set start_utilization 0.5287
set utilization_under 0.005
set utilization_window 0.02
set final_growth 0.02

# macros: the input row from the west edge, the coefficient macros from the inner corner
set ibuf_channel 10.0
set ibuf_row_west 16.8
set coef2_place {-21.438 -15.108 MY}
set coef0_place {24.246 -46.164 R0}
set coef1_place {24.246 -27.780 R0}
set obuf_east_margin 14.0
set obuf_channel 10.0
set macro_row_halo 1.0
set macro_pin_halo 5.0
set macro_pin_halo_density 30

# inner corner reserve: width west and east of the corner, depth south and north, density limit
set corner_reserve {12.0 14.0 14.0 10.0}
set corner_reserve_density 40

# routing
set signal_layers M2-M9
set clock_layers M4-M7
set pin_layer_hor M4
set pin_layer_ver M5

# pins
set pin_pitch 0.768
set south_pin_center_share 0.45

# taps
set tap_distance 25

# placement
set place_density 0.62
set place_seed 1

# scan
set core_chain_count 8
set max_chain_length 1000
set scan_en_fanout 24
