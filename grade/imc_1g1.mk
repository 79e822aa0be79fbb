# 1.1 GHz speed grade of release 1.2

G1_DIR := build/g1
G1_SYNTH_DIR := $(G1_DIR)/synth
G1_SYNTH := $(G1_SYNTH_DIR)/imc.v
G1_PNR := $(G1_DIR)/pnr
G1_CHECKS := $(G1_DIR)/checks
G1_SDC := constraints/func_1g1.sdc
G1_SETTINGS := flow/settings_1g1.tcl
G1_PERIOD := 0.909
G1_SIGNOFF_OUT ?= build/signoff/imc_1g1

# The grade's layout variables, passed to every layout and check rule
G1_LAYOUT := PNR_DIR=$(G1_PNR) NETLIST=$(G1_SYNTH) SDC=$(G1_SDC) PNR_SETTINGS=$(G1_SETTINGS)

.PHONY: g1_bench g1_synth g1_layout g1_place g1_views g1_checks g1_signoff_run g1_signoff_record g1_ends g1_ends_release \
	g1_sram_derate

# Run release 1.2's testbench at the grade's period
# Under the bench's `timescale 1ns/1ps the simulator rounds the half period of 0.4545 ns to 455 ps, and the clock
# runs at 0.910 ns. The grade's bench is built at a precision of 1 fs instead (BENCH_PRECISION, which overrides the
# precision of every module; the bench's sources are unchanged), so every run, restart_phase included, runs at 0.909 ns.
# restart_phase predicts the core clock's phase 400 ns ahead from the nominal period, so it passes only where the
# clock runs at that period: built at the sources' own 1 ps it must fail, on the release phase alone, which shows
# that the rule sees the period it runs at.
G1_BENCH_PRECISION := 1fs
G1_BENCH_PHASE_RUN := restart_phase
G1_BENCH := BENCH_RTL="$(ECO1_BENCH_RTL)" BENCH_SOURCES="$(ECO1_BENCH_SOURCES)" BENCH_THREADS=$(THREADS)
g1_bench: $(ECO1_SRC)/applied
	$(MAKE) --no-print-directory bench BENCH_DIR=$(G1_DIR)/bench $(G1_BENCH) BENCH_PERIOD=$(G1_PERIOD) \
	  BENCH_PRECISION=$(G1_BENCH_PRECISION) BENCH_RUNS="$(ECO1_BENCH_RUNS)"
	@run=$(G1_BENCH_PHASE_RUN); log=$(G1_DIR)/bench-1ps/$$run.log; \
	  rm -f $$log; \
	  ! $(MAKE) --no-print-directory bench-$$run BENCH_DIR=$(G1_DIR)/bench-1ps $(G1_BENCH) BENCH_RUNS=$$run \
	    BENCH_PERIOD=$(G1_PERIOD) BENCH_PRECISION= \
	    || { echo "g1_bench: $$run passes at $(G1_PERIOD) ns built at 1 ps, where the clock runs at 0.910 ns"; exit 1; }; \
	  test -f $$log || { echo "g1_bench: $$run did not run at 1 ps"; exit 1; }; \
	  errors=$$(grep -c "^ERROR" $$log); \
	  phase=$$(grep -c "^ERROR at .*: release at core_clk phase" $$log); \
	  [ "$$errors" -gt 0 ] && [ "$$errors" = "$$phase" ] \
	    || { echo "g1_bench: $$run failed at 1 ps on more than the release phase"; exit 1; }; \
	  echo "g1_bench: $$run failed built at 1 ps on the release phase alone ($$errors errors), as it must"
	@echo "g1_bench: every run passed at $(G1_PERIOD) ns with a precision of $(G1_BENCH_PRECISION)"

# Synthesize release 1.2's RTL at the grade's period with the same script
# SLVT is a budget in the grade, so synthesis maps to all three thresholds. With RVT and LVT alone the netlist
# was 120 um2 larger and started at 53.05% on the slot (layout run 32).
G1_SYNTH_VT := RVT LVT SLVT
g1_synth: $(ECO1_SRC)/applied
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(G1_SYNTH_DIR) RTL_FILES="$(ECO1_RTL)" SYNTH_SDC=$(G1_SDC) \
	  SYNTH_VT="$(G1_SYNTH_VT)" SYNTH_THREADS=$(THREADS)

# Lay out the grade with release 1.1's stage scripts and the grade's settings
g1_layout: g1_synth
	$(MAKE) --no-print-directory gds final_picture $(G1_LAYOUT) THREADS=$(THREADS)

# Place only, for judging a run at placement
g1_place: g1_synth
	$(MAKE) --no-print-directory timing $(G1_LAYOUT) THREADS=$(THREADS)

# The grade's views, with its own functional constraints
g1_views:
	$(MAKE) --no-print-directory views VIEWS_PNR=$(G1_PNR) VIEWS_DIR=$(G1_DIR)/views VIEWS_FUNC_SDC=$(G1_SDC) THREADS=$(THREADS)

# The project's own checks on the grade's database
g1_checks:
	@failed=0; for target in check_clocks check_shares trunk_report check_scan check_floorplan check_floorplan_final \
	  check_pin_cuts correlate_hold; do \
	  echo "g1: $$target"; \
	  $(MAKE) --no-print-directory $$target $(G1_LAYOUT) CHECKS_DIR=$(G1_CHECKS) \
	    SIGNOFF_TIMING=$(G1_SIGNOFF_OUT)/timing THREADS=$(THREADS) || { echo "g1: $$target FAIL"; failed=$$((failed + 1)); }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "g1_checks: $$failed check(s) failed"; exit 1; fi; echo "g1_checks: every check passed"

# Only a SIGNOFF PASS verdict passes
g1_signoff_run:
	@rm -f $(G1_SIGNOFF_OUT)/report.json
	$(SIGNOFF) run signoff/imc_1g1.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(G1_SIGNOFF_OUT); status=$$?; \
		verdict="$$(grep -h -m 1 -o '"verdict": *"[A-Z]*"' $(G1_SIGNOFF_OUT)/report.json 2>/dev/null)"; \
		echo "g1_signoff_run: exit $$status, $${verdict:-no report.json in $(G1_SIGNOFF_OUT)}"; \
		[ $$status -eq 0 ] && echo "$$verdict" | grep -q '"PASS"'

g1_signoff_record:
	$(SIGNOFF) run signoff/imc_1g1.toml -j $(THREADS) --record --out build/signoff/imc_1g1-record

# Setup ends at SS below 100 ps of slack, by class, on a routed layout under the grade's constraints
# g1_ends_release times release 1.2's final layout; g1_ends the grade's own.
G1_ENDS_SLACK ?= 100
define g1_ends_run
	$(call ends_run,$(1),$(2),$(G1_SDC),$(G1_ENDS_SLACK))
	$(PYTHON) scripts/grade_classes.py $(2)/ends_SS.tsv --cells $(2)/failing_cells_SS.tsv --netlist $(1)/final.v \
	  --out $(2)/classes.txt
endef

g1_ends_release: $(ECO1_PNR)/final.spef
	$(call g1_ends_run,$(ECO1_PNR),$(G1_DIR)/release_1_2)

g1_ends: $(G1_PNR)/final.spef
	$(call g1_ends_run,$(G1_PNR),$(G1_DIR)/ends)

# The grade's SRAM paths with the macros derated as the cells' slow corner
g1_sram_derate: $(G1_PNR)/final.spef
	@mkdir -p $(G1_DIR)/sram_derate
	cat $(G1_SDC) grade/sram_derate.sdc > $(G1_DIR)/sram_derate/func.sdc
	$(call ends_run,$(G1_PNR),$(G1_DIR)/sram_derate,$(G1_DIR)/sram_derate/func.sdc,$(G1_ENDS_SLACK))
	$(PYTHON) scripts/grade_classes.py $(G1_DIR)/sram_derate/ends_SS.tsv --cells $(G1_DIR)/sram_derate/failing_cells_SS.tsv \
	  --netlist $(G1_PNR)/final.v --out $(G1_DIR)/sram_derate/classes.txt
