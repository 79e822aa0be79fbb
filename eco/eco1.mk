# ECO 1 on release 1.1

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch
ECO1_TREES := rtl tb model macros sim
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_BENCH_RTL := $(addprefix $(ECO1_SRC)/,$(wildcard rtl/*.sv) $(wildcard macros/*.sv) sim/asap7_cells.sv)
ECO1_BENCH_SOURCES := $(ECO1_SRC)/model/imc_model_pkg.sv $(ECO1_SRC)/tb/imc_tb.sv

# Bench runs of the ECO: the frozen runs and the ECO's own
ECO1_NEW_RUNS := window
BENCH_ARGS_window := +test=window
ECO1_BENCH_RUNS := $(BENCH_RUNS) $(ECO1_NEW_RUNS)

.PHONY: eco1_src eco1_bench eco1_bench_frozen

# Copy the frozen sources and apply the patches
# The copy is made again whenever a source or a patch changes, so it never mixes two versions.
eco1_src: $(ECO1_SRC)/applied

$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(shell find $(ECO1_TREES) -type f 2>/dev/null)
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_TREES) $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@! find $(ECO1_SRC) -name '*.rej' | grep . || { echo "eco1: rejected hunks"; exit 1; }
	@touch $@

$(ECO1_RTL) $(ECO1_BENCH_SOURCES): $(ECO1_SRC)/applied

# Run the patched testbench on the patched RTL
eco1_bench: $(ECO1_SRC)/applied
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO1_DIR)/bench BENCH_RTL="$(ECO1_BENCH_RTL)" \
	  BENCH_SOURCES="$(ECO1_BENCH_SOURCES)" BENCH_RUNS="$(ECO1_BENCH_RUNS)" BENCH_THREADS=$(THREADS)

# Run the patched testbench on the frozen RTL of release 1.1; the ECO's new checks must fail there
eco1_bench_frozen: $(ECO1_SRC)/applied
	-$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO1_DIR)/bench-frozen BENCH_RTL="$(wildcard rtl/*.sv) $(wildcard macros/*.sv) sim/asap7_cells.sv" \
	  BENCH_SOURCES="$(ECO1_BENCH_SOURCES)" BENCH_RUNS="$(ECO1_BENCH_RUNS)" BENCH_THREADS=$(THREADS)
