# Mutant 97 (u_scheduler.retire_phase not reset): the scheduler outputs differ only inside a reset, on the patched RTL of the configurations that ship (ECO 1 and the ring mend): eco/eco1.mk, make eco1_formal
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
plugin -i slang
read_slang --top miter_m97 imc_sync.sv imc_scheduler_ref.sv imc_scheduler_m97.sv miter_m97.sv
prep -top miter_m97
memory_map
opt_clean
zinit -all

[files]
../../rtl/imc_sync.sv
../../build/formal/rtl/imc_scheduler_ref.sv
../../build/formal/rtl/imc_scheduler_m97.sv
miter_m97.sv
