# Settings case: one SRAM clock gate more than the layout has
incr sram_gate_count
