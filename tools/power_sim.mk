# Simulator of the gate-level power runs

POWER_SIM_THREADS ?= 1

# A netlist bench that writes SAIF, built with Verilator's options
# The netlist's own nets begin with an underscore, which the dump leaves out unless told.
POWER_SIM_BUILD = $(POPPY) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --trace-saif --trace-underscore -j $(POWER_SIM_THREADS)
