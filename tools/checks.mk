# Tool calls of the project's own check scripts

CHECK_THREADS ?= 2

# A Tcl script in the router, with the slow views read by the script itself
CHECK_PNR_RUN = $(PNR) -threads $(CHECK_THREADS) -no_splash -exit

# A gate-level run in the four-state simulator; the cell models' timing checks and paths are off
CHECK_SIM_RUN = $(POPPY) sim --threads 1 -nospecify --timescale 1ns/1ps

# Lines of the router's log that are not progress of the checks
CHECK_PNR_NOISE = ^(read|wrote) |^\[INFO|^generated-by|^OpenROAD|^Features|^This program|^[[:space:]]*$$
