# Layout settings of release 1.5, over flow/settings.tcl

# outline
# The power-recovered block drops into release 1.1's slot, so the outline is the recorded one.
set outline_from_netlist 0
# 6,712.0 um2 of cells after the scan swap (no taps) and 1,796.0 um2 of macros over the 16,198.6 um2 L core
set start_utilization 0.5252

# clock tree
# Each SRAM clock pin has its own gate, placed at the pin below a leaf buffer of an ungated tap. The gates
# are not regional gates of the trunk, so the 25 regional gates and their window stay as they are.
set sram_gate_pattern u_sram_gate_*
set sram_gate_count 15
# An LVT gate of twice the smallest drive takes the 25 fF macro clock pin with a leaf's slew
set sram_gate_cell ICGx2_ASAP7_75t_L
