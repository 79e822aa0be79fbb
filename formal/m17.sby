# Mutant 17 of ECO 1's draw (u_scheduler.win_open[5] always 0) against ECO 1's scheduler: eco/eco1.mk, make eco1_formal_bounded
# Not equivalent. Task cause must PASS: every output and register is equal until the cause named in miter_m17.sv.
# Task bmc must FAIL: the outputs' equality, checked from a reset to step 11, first fails at step 11.
[tasks]
bmc
cause

[options]
bmc: mode bmc
bmc: depth 12
bmc: timeout 1800
cause: mode prove
cause: depth 4
cause: timeout 900

[engines]
smtbmc yices

[script]
plugin -i slang
bmc: read_slang --top miter_m17 -D BOUNDED imc_sync.sv imc_scheduler_ref.sv imc_scheduler_m17.sv miter_m17.sv
cause: read_slang --top miter_m17 imc_sync.sv imc_scheduler_ref.sv imc_scheduler_m17.sv miter_m17.sv
prep -top miter_m17
memory_map
opt_clean
zinit -all

[files]
../build/eco1/src/rtl/imc_sync.sv
../build/eco1/formal/rtl_m17/imc_scheduler_ref.sv
../build/eco1/formal/rtl_m17/imc_scheduler_m17.sv
miter_m17.sv
