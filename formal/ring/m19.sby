# Mutant 19 (u_scheduler.gap reset to 0): the scheduler differs only in gaps that meet all-zero delay lines, on the patched RTL of the configurations that ship (ECO 1 and the ring mend): eco/eco1.mk, make eco1_formal
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
plugin -i slang
read_slang --top miter_m19 imc_sync.sv imc_scheduler_ref.sv imc_scheduler_m19.sv miter_m19.sv
prep -top miter_m19
memory_map
opt_clean
zinit -all

[files]
../../rtl/imc_sync.sv
../../build/formal/rtl/imc_scheduler_ref.sv
../../build/formal/rtl/imc_scheduler_m19.sv
miter_m19.sv
