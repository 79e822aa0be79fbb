# Constraint on a port that does not exist
set_input_delay 100 -clock core_clk [get_ports tx_spare]
