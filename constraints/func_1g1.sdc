# imc functional mode, 1.1 GHz grade (ps, fF)

# Clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name dfe_clk -period 2034.5 [get_ports dfe_clk]
create_clock -name ring_clk -period 20000 [get_ports ring_clk]

set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
set_clock_uncertainty -setup 61.1 [get_clocks dfe_clk]
set_clock_uncertainty -setup 600 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk dfe_clk ring_clk}]

# Select the functional clocks
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros by 10% either way, because they have a typical view only.
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Load the mean clock arrival procedures
source /opt/signoff/sdc.tcl

# Transmit samples (dfe_clk)
set dfe [at_mean_arrival dfe_clk]
set_input_delay {*}$dfe -max 810 [get_ports {tx_i[*] tx_q[*] tx_carrier[*] tx_valid}]
set_input_delay {*}$dfe -min 0 [get_ports {tx_i[*] tx_q[*] tx_carrier[*] tx_valid}]

# Cancellation samples (dfe_clk)
set_output_delay {*}$dfe -max 1020 [get_ports {rx_i[*] rx_q[*] rx_branch[*] rx_valid}]
set_output_delay {*}$dfe -min 0 [get_ports {rx_i[*] rx_q[*] rx_branch[*] rx_valid}]

# Register ring (ring_clk)
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 9000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 9000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# Scan chains in capture
# Each chain is timed on its own domain at 40% of the period.
set core [at_mean_arrival core_clk]
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chain_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 363.6 $core_chains
set_input_delay {*}$core -min 0 $core_chains
set_output_delay {*}$core -max 363.6 $core_chain_outs
set_output_delay {*}$core -min 0 $core_chain_outs
set_input_delay {*}$dfe -max 813.8 [get_ports {scan_in[8]}]
set_input_delay {*}$dfe -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$dfe -max 813.8 [get_ports {scan_out[8]}]
set_output_delay {*}$dfe -min 0 [get_ports {scan_out[8]}]
set_input_delay {*}$ring -max 8000 [get_ports {scan_in[9]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$ring -max 8000 [get_ports {scan_out[9]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[9]}]

# Reset pins
# Bound each reset pin by its own domain's period and skip hold, because it changes at any time and feeds only that domain's synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2034.5 -ignore_clock_latency -from [get_ports dfe_rst_n]
set_false_path -hold -from [get_ports dfe_rst_n]
set_max_delay 20000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Scan enable
# Bound scan_en by the shortest period and skip hold. It is static in functional mode but reaches the test enables in all three domains.
set_max_delay 909 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Clock domain crossings
# Bound each direction by the shorter period, so that a Gray pointer changes one bit at a time at the receiver and held data settles before its toggle is seen. Hold is not checked between these asynchronous clocks.

# dfe to core
set_max_delay 909 -ignore_clock_latency -from [get_clocks dfe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks dfe_clk] -to [get_clocks core_clk]

# Core to dfe
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dfe_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dfe_clk]

# Ring to core
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
