# Tool calls of the project's own check scripts

CHECK_THREADS ?= 2

# A Tcl script in the router, with the slow views read by the script itself
CHECK_PNR_RUN = $(PNR) -threads $(CHECK_THREADS) -no_splash -exit

# OpenROAD's extractor on a routed DEF, as in the sign-off timing. The router's own extract_parasitics
# reads 11% more net capacitance on run 16, which puts the regional gates' clock 4 to 14 ps later.
CHECK_EXTRACT_RUN = $(EXTRACT_TOOL) -threads $(CHECK_THREADS) -no_splash -exit
EXTRACT_TOOL ?= openroad

# A gate-level run in the four-state simulator; the cell models' timing checks and paths are off
CHECK_SIM_RUN = $(POPPY) sim --threads 1 -nospecify --timescale 1ns/1ps

# Lines of the router's log that are not progress of the checks
CHECK_PNR_NOISE = ^(read|wrote) |^\[INFO|^generated-by|^OpenROAD|^Features|^This program|^[[:space:]]*$$
