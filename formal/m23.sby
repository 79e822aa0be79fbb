# Mutant 23 of ECO 1's draw (stream 15's level-6 match reads offset[13]) against ECO 1's scheduler: eco/eco1.mk, make eco1_formal_bounded
# Not equivalent. Task cause must PASS: every output and register is equal until the cause named in miter_m23.sv.
# Task bmc must FAIL: the outputs' equality, checked from a reset to step 12, first fails at step 12.
# Task fixed must FAIL in the same way with the pair sets fixed and no swap.
[tasks]
bmc
fixed
cause

[options]
bmc: mode bmc
bmc: depth 13
bmc: timeout 1800
fixed: mode bmc
fixed: depth 13
fixed: timeout 1800
cause: mode prove
cause: depth 4
cause: timeout 900

[engines]
smtbmc yices

[script]
plugin -i slang
bmc: read_slang --top miter_m23 -D BOUNDED imc_sync.sv imc_scheduler_ref.sv imc_scheduler_m23.sv miter_m23.sv
fixed: read_slang --top miter_m23 -D BOUNDED -D FIXED imc_sync.sv imc_scheduler_ref.sv imc_scheduler_m23.sv miter_m23.sv
cause: read_slang --top miter_m23 imc_sync.sv imc_scheduler_ref.sv imc_scheduler_m23.sv miter_m23.sv
prep -top miter_m23
memory_map
opt_clean
zinit -all

[files]
../build/eco1/src/rtl/imc_sync.sv
../build/eco1/formal/rtl_m23/imc_scheduler_ref.sv
../build/eco1/formal/rtl_m23/imc_scheduler_m23.sv
miter_m23.sv
