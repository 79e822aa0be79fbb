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
# Outline (W, H)
# The floorplan derives it from the netlist that enters placement at the target utilization, H rounded up to
# two rows and W up to the site grid, and stops if the netlist asks for another. It never grows.
set outline {183.060 122.040}
# Starting utilization on this outline
# 6,768.0 um2 of cells after the scan swap (no taps) and 1,796.0 um2 of macros over the 16,198.6 um2 L core.
set start_utilization 0.5287
# The placed design may read this much under the start (placement only adds cells) and this much over it
set utilization_under 0.005
set utilization_window 0.02
# The clock tree and the routed repair add about 1.3 points after placement
set final_growth 0.02

# macros
# The input row starts this far from the west edge, with the writer between the tx pins and the row.
set ibuf_channel 10.0
set ibuf_back_gap 0.3
set ibuf_row_west 16.8
# A coefficient macro's place is its lower-left corner from the inner corner (um), then its orientation:
# u_coef_2 by the scheduler and the mixer south of the corner, the tap macros by the FIR east of it.
set coef2_place {-21.438 -15.108 MY}
set coef0_place {24.246 -46.164 R0}
set coef1_place {24.246 -27.780 R0}
set obuf_east_margin 14.0
set obuf_channel 10.0
set macro_row_halo 1.0
set macro_pin_halo 5.0
set macro_pin_halo_density 30

# inner corner reserve
# The reserve lists the widths west and east of the corner, then the depths south and north.
set corner_reserve {12.0 14.0 14.0 10.0}
set corner_reserve_density 40

# routing
set signal_layers M1-M7
set clock_layers M4-M7
set pin_layer_hor M4
set pin_layer_ver M5

# pins
set pin_pitch 0.768
set south_pin_center_share 0.45

# taps
set tap_distance 25

# placement
# Repairs take no weak or delay cells (a delay cell as a fanout buffer set the worst path of run 1),
# and keep to the RVT and LVT cells that synthesis uses, for leakage.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* HB*_ASAP7* *_ASAP7_75t_SL}
set place_density 0.62
set place_seed 1
set setup_margin 0

# scan
set core_chain_count 8
set max_chain_length 1000
set scan_en_fanout 24

# clock tree
# Trunk points as shares of W and H
# The root sits by the core_clk pin, and each of the three spines names its taps.
set trunk_root {0.452 0.04}
set trunk_spines {
  north {0.452 0.32} {corner upper}
  west  {0.243 0.12} {west fir}
  east  {0.674 0.12} {middle east_mid east}
}
set trunk_taps {
  west     {0.108 0.283}
  fir      {0.297 0.202}
  upper    {0.216 0.663}
  corner   {0.431 0.404}
  middle   {0.593 0.283}
  east_mid {0.712 0.202}
  east     {0.890 0.243}
}
set trunk_layers M6-M7
set tap_gate_limit 8
# Gate window that the trunk sizing stops at, measured as the clock checks do (late less early, with derates)
set trunk_window 10.0
# The trunk's rule is the first legal width at or above double on M6 and M7 (their width table has 0.032 and 0.16),
# and the spacing that the table asks of that width, which is over double
set trunk_ndr_width {M6:M7 0.16}
set trunk_ndr_spacing {M6:M7 0.072}

# Clock cells are LVT, which is about a quarter faster than RVT at SS and keeps the insertion delay in budget
set trunk_cell BUFx16f_ASAP7_75t_L
set trunk_sizes {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set leaf_driver_cell BUFx12f_ASAP7_75t_L
set macro_clock_cell BUFx4f_ASAP7_75t_L
set pad_cell BUFx4f_ASAP7_75t_L
set clock_mux_cell AO22x2_ASAP7_75t_L
set gate_master ICGx1_ASAP7_75t_R
set leaf_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set leaf_max_slew 60.0
set pad_delay 35.0
set port_buffer_cell BUFx4f_ASAP7_75t_R
set hold_margin 10.0

# route and repair
# Signals keep off M1, which holds the cell pins and rails, so that the router can reach every pin
set route_layers M2-M7
set route_layer_adjustment {M2-M5 0.25 M6-M7 0.15}
set rc_rules $platform_dir/rcx_patterns.rules
# Mend only the ends that miss hold in the routed repair. Padding every near miss put hundreds of
# buffers into the input macros' pin channel, and the router could not close there.
# The margin covers the 0.9 ps by which the flow can read an end better than sign-off, and the 0.1 ps
# that repaired ends move once rerouted (layout run 17), several times over. It also covers the 1.6 ps by which
# the repair's three-corner session reads the scan chain heads better, because its port budgets take a reference
# register nearest the mean at all three corners rather than at each (layout run 21).
set eco_hold_margin 5.0
set shift_sdc constraints/shift.sdc
set route_retry_markers 20

# fill
# Use plain fillers only after routing, because decap cells carry M1 shapes that can break spacing to the wires.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# functional ECO
# The new cones are spread among the sites that the old cones left, at about the density of the
# scheduler's region around them.
set eco_place_density 0.65
