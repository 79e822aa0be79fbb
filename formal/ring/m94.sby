# Mutant 94 (u_ring_node.ign) is equivalent to the ring node, on the patched RTL of the configurations that ship (ECO 1 and the ring mend): eco/eco1.mk, make eco1_formal
[options]
mode prove

[engines]
abc pdr

[script]
read_verilog -sv imc_sync.sv imc_ring_node_ref.sv imc_ring_node_m94.sv
read_verilog -sv -formal miter_m94.sv
prep -top miter_m94
memory_map
opt_clean
zinit -all
chformal -remove imc_ring_node_ref imc_ring_node_m94

[files]
../../rtl/imc_sync.sv
../../build/formal/rtl/imc_ring_node_ref.sv
../../build/formal/rtl/imc_ring_node_m94.sv
miter_m94.sv
