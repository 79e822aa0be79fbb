# SRAM clock gate enables of release 1.5 against their accesses: lp1/imc_lp1.mk, make lp1_formal
# Each task must PASS: an induction proof that every enable equals its access in every cycle after a reset.
[tasks]
scheduler
writer
reader

[options]
mode prove
depth 3
timeout 900

[engines]
smtbmc yices

[script]
plugin -i slang
scheduler: read_slang --top lp1_scheduler_enables imc_sync.sv imc_scheduler.sv lp1_enables.sv
writer: read_slang --top lp1_in_writer_enables imc_sync.sv imc_in_writer.sv lp1_enables.sv
reader: read_slang --top lp1_out_reader_enables imc_sync.sv imc_out_reader.sv lp1_enables.sv
scheduler: prep -top lp1_scheduler_enables
writer: prep -top lp1_in_writer_enables
reader: prep -top lp1_out_reader_enables
memory_map
opt_clean

[files]
../build/lp1/src/rtl/imc_sync.sv
../build/lp1/formal/rtl/imc_scheduler.sv
../build/lp1/src/rtl/imc_in_writer.sv
../build/lp1/src/rtl/imc_out_reader.sv
lp1_enables.sv
