# Layout settings of the second slot's derivative, over flow/settings.tcl

# outline
set notch_width_share 0.5
set notch_height_share 0.6
# Outline (W, H) derived from release 1.2's netlist at 53% with this notch, and recorded
set outline {185.490 123.660}
# 6,697.5 um2 of cells after the scan swap (no taps) and 1,796.0 um2 of macros over the 16,058.4 um2 L core
set start_utilization 0.5289

# macros
# u_coef_2 stands in the upper leg with the scheduler and the mixer, north-west of the inner corner.
# The tap macros stand by the start of the FIR, centred in the lower leg's rows below the keep-out.
set coef2_place {-21.438 13.878 MY}
set coef0_place {24.246 -40.554 R0}
set coef1_place {24.246 -22.194 R0}

# pins
# core_clk lies below the inner corner, at half of W
set south_pin_center_share 0.5

# clock tree
# The north spine turns 4 um inside the keep-out of the notch's west edge.
set trunk_root {0.48 0.04}
set trunk_spines {
  north {0.47 0.30} {corner upper}
  west  {0.25 0.12} {west fir}
  east  {0.68 0.12} {middle east_mid east}
}
set trunk_taps {
  west     {0.11 0.20}
  fir      {0.32 0.20}
  upper    {0.22 0.66}
  corner   {0.44 0.46}
  middle   {0.56 0.24}
  east_mid {0.71 0.20}
  east     {0.89 0.20}
}
