# Simulator rules for the testbench

BENCH_DIR      ?= build/bench
BENCH_THREADS  ?= 3
BENCH_PERIOD   ?= 1.0
VERILATOR      ?= $(POPPY) verilate
POPPY          ?= poppy

BENCH_TOP      := imc_tb
BENCH_RTL      := $(wildcard rtl/*.sv) $(wildcard macros/*.sv) sim/asap7_cells.sv
BENCH_SOURCES  := model/imc_model_pkg.sv tb/imc_tb.sv
BENCH_BIN      := $(BENCH_DIR)/obj/V$(BENCH_TOP)
# Time precision of the bench build: empty keeps the sources' own, 1 ps under the bench's `timescale 1ns/1ps;
# a value such as 1fs overrides the precision in every module, the time units kept. %t then prints in units
# of that precision, whatever the bench's text calls them.
BENCH_PRECISION ?=
BENCH_TIMESCALE := --timescale 1ns/1ps$(if $(BENCH_PRECISION), --timescale-override /$(BENCH_PRECISION))
BENCH_VFLAGS   := --binary --timing $(BENCH_TIMESCALE) -Wno-fatal -Wno-lint -Wno-style \
                  -j $(BENCH_THREADS) --top-module $(BENCH_TOP)

# Runs, one plusargs string each; +period_ns comes last
BENCH_RUNS     := workload reset_core reset_dfe reset_ring coef enable framing overload order random_1 random_2
BENCH_ARGS_workload   := +test=workload
BENCH_ARGS_reset_core := +test=reset_core
BENCH_ARGS_reset_dfe  := +test=reset_dfe
BENCH_ARGS_reset_ring := +test=reset_ring
BENCH_ARGS_coef       := +test=coef
BENCH_ARGS_enable     := +test=enable
BENCH_ARGS_framing    := +test=framing
BENCH_ARGS_overload   := +test=overload
BENCH_ARGS_order      := +test=order
BENCH_ARGS_random_1   := +test=random +seed=11
BENCH_ARGS_random_2   := +test=random +seed=23

.PHONY: bench bench-build bench-model bench-poppy bench-xcheck bench-xcheck-bad $(addprefix bench-,$(BENCH_RUNS))

# The build's time options, rewritten only when they change, so that a folder built at another precision is rebuilt
$(BENCH_DIR)/timescale: FORCE
	@mkdir -p $(@D)
	@echo "$(BENCH_TIMESCALE)" > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BENCH_BIN): $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_DIR)/timescale
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building $(BENCH_TOP)"
	$(VERILATOR) $(BENCH_VFLAGS) -Mdir $(BENCH_DIR)/obj $(BENCH_SOURCES) $(BENCH_RTL) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build.log; echo "bench: build failed"; exit 1; }

bench-build: $(BENCH_BIN)

# Pass only on a last line of BENCH PASS, the simulator's closing report aside,
# with no failure or error printed before it
define bench_run
	@echo "bench: run $(1) ($(BENCH_ARGS_$(1)))"
	@start=$$(date +%s.%N); \
	  timeout 120 $(BENCH_BIN) $(BENCH_ARGS_$(1)) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$(1).log 2>&1; \
	  status=$$?; end=$$(date +%s.%N); \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(BENCH_DIR)/$(1).log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q -e "BENCH FAIL" -e "%Error" -e "^ERROR" $(BENCH_DIR)/$(1).log; then \
	    echo "bench: $(1) PASS in $$seconds s"; \
	  else \
	    grep -m 5 -e "^ERROR" -e "%Error" $(BENCH_DIR)/$(1).log; \
	    echo "bench: $(1) FAIL (exit $$status) in $$seconds s, see $(BENCH_DIR)/$(1).log"; exit 1; \
	  fi
endef

$(foreach run,$(BENCH_RUNS),$(eval bench-$(run): $(BENCH_BIN) ; $$(call bench_run,$(run))))

bench: $(BENCH_BIN)
	@failed=0; \
	  for run in $(BENCH_RUNS); do \
	    $(MAKE) --no-print-directory bench-$$run || failed=$$((failed + 1)); \
	  done; \
	  if [ $$failed -ne 0 ]; then echo "bench: $$failed run(s) failed"; exit 1; fi; \
	  echo "bench: all runs passed"

# Model spot checks
bench-model:
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	  --top-module imc_model_check -Mdir $(BENCH_DIR)/model_obj model/imc_model_pkg.sv tb/imc_model_check.sv \
	  > $(BENCH_DIR)/model_build.log 2>&1
	$(BENCH_DIR)/model_obj/Vimc_model_check > $(BENCH_DIR)/model.log 2>&1; \
	  grep -v '^- ' $(BENCH_DIR)/model.log | tail -n 1; [ "$$(grep -v '^- ' $(BENCH_DIR)/model.log | tail -n 1)" = "BENCH PASS" ]

# The same bench in the four-state simulator, one run
bench-poppy:
	@mkdir -p $(BENCH_DIR)/poppy
	cd $(BENCH_DIR)/poppy && $(POPPY) sim --threads 1 --timescale 1ns/1ps $(abspath $(BENCH_SOURCES) $(BENCH_RTL)) \
	  --top $(BENCH_TOP) +test=reset_ring +period_ns=$(BENCH_PERIOD) > run.log 2>&1; \
	  status=$$?; tail -n 3 run.log; [ $$status -eq 0 ] && [ "$$(tail -n 1 run.log)" = "BENCH PASS" ]

# Four-state check that no control output is unknown after the resets
bench-xcheck:
	@mkdir -p $(BENCH_DIR)/xcheck
	cd $(BENCH_DIR)/xcheck && $(POPPY) sim --threads 1 --timescale 1ns/1ps $(abspath tb/imc_xcheck_tb.sv $(BENCH_RTL)) \
	  --top imc_xcheck_tb > run.log 2>&1; \
	  status=$$?; tail -n 3 run.log; [ $$status -eq 0 ] && [ "$$(tail -n 1 run.log)" = "BENCH PASS" ]

# The same check with the sample-clock reset never released; it must fail
bench-xcheck-bad:
	@mkdir -p $(BENCH_DIR)/xcheck-bad
	cd $(BENCH_DIR)/xcheck-bad && ! $(POPPY) sim --threads 1 --timescale 1ns/1ps $(abspath tb/imc_xcheck_tb.sv $(BENCH_RTL)) \
	  --top imc_xcheck_tb +bad=1 > run.log 2>&1; \
	  tail -n 3 run.log; grep -q "BENCH FAIL" run.log
