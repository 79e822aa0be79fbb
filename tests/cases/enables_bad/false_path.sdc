# False path on one regional gate enable
set_false_path -setup -to [get_pins {u_fir.u_gate_state[7].u_icg/ENA}]
