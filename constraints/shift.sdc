# imc scan shift mode (ps, fF)

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Pass scan_clk into every domain
set_case_analysis 1 [get_ports scan_mode]

# Select scan inputs and open the clock gates
set_case_analysis 1 [get_ports scan_en]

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

# Time every port at 40% of the period
set scan [at_mean_arrival scan_clk]
set inputs [get_ports {tx_i[*] tx_q[*] tx_carrier[*] tx_valid ring_in_data[*] ring_in_valid scan_in[*] \
    core_rst_n dfe_rst_n ring_rst_n}]
set outputs [all_outputs]
set_input_delay {*}$scan -max 4000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 4000 $outputs
set_output_delay {*}$scan -min 0 $outputs
