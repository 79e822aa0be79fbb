# Layout settings of release 1.2, over flow/settings.tcl

# outline
# Release 1.2 stays in release 1.1's slot, so the outline is the recorded one.
set outline_from_netlist 0
# 6,697.5 um2 of cells after the scan swap (no taps) and 1,796.0 um2 of macros over the 16,198.6 um2 L core
set start_utilization 0.5243
