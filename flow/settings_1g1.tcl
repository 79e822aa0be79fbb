# Layout settings of the 1.1 GHz grade, over flow/settings.tcl

# outline
# The grade drops into release 1.1's slot, so the outline is the recorded one, whatever the netlist derives.
set outline_from_netlist 0
# 6,685.9 um2 of cells after the scan swap (no taps) and 1,796.0 um2 of macros over the 16,198.6 um2 L core
set start_utilization 0.5236

# placement
# Repairs may also take SLVT cells, within the specification's share.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* HB*_ASAP7*}

# clock tree
# The leaf trees aim below sign-off's 60 ps clock slew at TT, because they are judged on placement estimates.
# Built to 60 ps, the ungated leaf of the upper tap routed at 60.7 ps at TT (layout run 34).
set tree_max_slew 50.0

# setup repair after the tree and on the routed database
# Both may change as many cells as they need, and keep every buffer. The grade misses by about 100 ps once the
# tree is built, which the few-cell steps leave as it is (-101.8 ps after the tree of layout run 35, -66.7 ps at
# its end).
set setup_repair_options {-skip_buffer_removal}

# fill
# SLVT cells carry their own implant, so the rows next to them take SLVT fillers.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
