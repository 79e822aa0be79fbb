# Settings of the SRAM gate share case
set sram_gate_pattern u_sram_gate_*
set sram_gate_count 1
