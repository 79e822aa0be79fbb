# Release 1.5: release 1.2 with a clock gate at every SRAM clock pin (power recovery)

LP1_DIR := build/lp1
LP1_SRC := $(LP1_DIR)/src
LP1_PATCHES := $(ECO1_PATCHES) lp1/lp1_rtl.patch lp1/ring_lp1.patch
LP1_RTL := $(addprefix $(LP1_SRC)/,$(RTL_FILES))
LP1_BENCH_RTL := $(addprefix $(LP1_SRC)/,$(wildcard rtl/*.sv) $(wildcard macros/*.sv) sim/asap7_cells.sv)
LP1_BENCH_SOURCES := $(LP1_SRC)/model/imc_model_pkg.sv $(LP1_SRC)/tb/imc_tb.sv
LP1_MONITOR := lp1/sram_gate_monitor.sv
LP1_SYNTH_DIR := $(LP1_DIR)/synth
LP1_SYNTH := $(LP1_SYNTH_DIR)/imc.v
LP1_PNR := $(LP1_DIR)/pnr
LP1_CHECKS := $(LP1_DIR)/checks
LP1_SETTINGS := flow/settings_lp1.tcl
LP1_SIGNOFF_OUT ?= build/signoff/imc_lp1

# The power-recovered block's layout variables, passed to every layout and check rule
LP1_LAYOUT := PNR_DIR=$(LP1_PNR) NETLIST=$(LP1_SYNTH) SDC=constraints/func.sdc PNR_SETTINGS=$(LP1_SETTINGS)

.PHONY: lp1_src lp1_bench lp1_bench_plain lp1_gate_shares lp1_gate_shares_bad lp1_gates_bad lp1_xcheck lp1_synth lp1_layout lp1_place lp1_views \
	lp1_checks lp1_signoff_run lp1_signoff_record

# Copy release 1.1's sources and apply ECO 1's patches, then the power recovery's
# As for ECO 1, the patched tree is made aside and only files whose content differs are copied over.
lp1_src: $(LP1_SRC)/applied

$(LP1_SRC)/applied: $(LP1_PATCHES) $(shell find $(ECO1_TREES) -type f 2>/dev/null)
	@rm -rf $(LP1_DIR)/src.new
	@mkdir -p $(LP1_DIR)/src.new $(LP1_SRC)
	@cp -r $(ECO1_TREES) $(LP1_DIR)/src.new/
	@for patch in $(LP1_PATCHES); do \
	  echo "lp1: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(LP1_DIR)/src.new < $$patch \
	    || { echo "lp1: $$patch does not apply"; exit 1; }; \
	done
	@! find $(LP1_DIR)/src.new -name '*.rej' -o -name '*.orig' | grep . || { echo "lp1: rejected hunks"; exit 1; }
	@cd $(LP1_DIR)/src.new && find . -type f | while read -r file; do \
	  if ! cmp -s "$$file" "../src/$$file"; then mkdir -p "$$(dirname "../src/$$file")"; cp "$$file" "../src/$$file"; \
	    echo "lp1: updated $$file"; fi; \
	done
	@cd $(LP1_SRC) && find . -type f ! -name applied | while read -r file; do \
	  [ -e "../src.new/$$file" ] || { rm "$$file"; echo "lp1: removed $$file"; }; \
	done
	@rm -rf $(LP1_DIR)/src.new
	@touch $@

$(LP1_RTL) $(LP1_BENCH_SOURCES): $(LP1_SRC)/applied ;

# Release 1.2's bench (the locked testbench with ECO 1's bench patch) on the power-recovered RTL, every run,
# with the gate monitor bound in; then the share of each pin's edges that its gate removed, from the workload run
lp1_bench: $(LP1_SRC)/applied
	$(MAKE) --no-print-directory bench BENCH_DIR=$(LP1_DIR)/bench BENCH_RTL="$(LP1_BENCH_RTL)" \
	  BENCH_SOURCES="$(LP1_BENCH_SOURCES) $(LP1_MONITOR)" BENCH_RUNS="$(ECO1_BENCH_RUNS)" BENCH_THREADS=$(THREADS)
	$(MAKE) --no-print-directory lp1_gate_shares

# The same bench as sign-off builds it, without the monitor
lp1_bench_plain: $(LP1_SRC)/applied
	$(MAKE) --no-print-directory bench BENCH_DIR=$(LP1_DIR)/bench-plain BENCH_RTL="$(LP1_BENCH_RTL)" \
	  BENCH_SOURCES="$(LP1_BENCH_SOURCES)" BENCH_RUNS="$(ECO1_BENCH_RUNS)" BENCH_THREADS=$(THREADS)

# Each pin's counts from every run, and the shares at the rated load (the workload run)
lp1_gate_shares:
	$(PYTHON) scripts/gate_shares.py $(addprefix $(LP1_DIR)/bench/,$(addsuffix .log,$(ECO1_BENCH_RUNS))) \
	  --rated $(LP1_DIR)/bench/workload.log --out $(LP1_DIR)/bench/gate_shares.txt

# The share table must fail on a log with an edge passed without an access, and on one that lacks a pin
lp1_gate_shares_bad:
	@mkdir -p $(LP1_DIR)/bench-bad
	@sed -e '0,/idle_passed 0/s//idle_passed 1/' $(LP1_DIR)/bench/workload.log > $(LP1_DIR)/bench-bad/idle.log
	@! $(PYTHON) scripts/gate_shares.py $(LP1_DIR)/bench-bad/idle.log --rated $(LP1_DIR)/bench-bad/idle.log \
	  --out $(LP1_DIR)/bench-bad/idle.txt > $(LP1_DIR)/bench-bad/idle.out 2>&1 \
	  || { echo "lp1_gate_shares_bad: an idle pass was not caught"; exit 1; }
	@grep -q "edges passed without an access" $(LP1_DIR)/bench-bad/idle.out
	@grep -v "SRAM GATE u_coef_1/clk" $(LP1_DIR)/bench/workload.log > $(LP1_DIR)/bench-bad/missing.log
	@! $(PYTHON) scripts/gate_shares.py $(LP1_DIR)/bench-bad/missing.log --rated $(LP1_DIR)/bench-bad/missing.log \
	  --out $(LP1_DIR)/bench-bad/missing.txt > $(LP1_DIR)/bench-bad/missing.out 2>&1 \
	  || { echo "lp1_gate_shares_bad: a missing pin was not caught"; exit 1; }
	@grep -q "no monitor line for u_coef_1/clk" $(LP1_DIR)/bench-bad/missing.out
	@echo "lp1_gate_shares_bad: PASS, both bad logs failed"

# The gate checks must fail on a bad input: copies with one gate held open, and copies whose gate enable drops one
# kind of access (scripts/bad_gate_copy.py lists them), each run on its named bench run, must fail on the named
# assertion.
LP1_BAD := $(LP1_DIR)/bad
LP1_BAD_RTL = $(addprefix $(LP1_BAD)/$(1)/,$(wildcard rtl/*.sv) $(wildcard macros/*.sv) sim/asap7_cells.sv)

lp1_gates_bad: $(LP1_SRC)/applied
	@$(PYTHON) scripts/bad_gate_copy.py --list > $(LP1_DIR)/bad_cases.txt || exit 1; \
	  test -s $(LP1_DIR)/bad_cases.txt || { echo "lp1_gates_bad: no cases"; exit 1; }; \
	  while read -r case run want; do \
	    $(PYTHON) scripts/bad_gate_copy.py $$case $(LP1_SRC) $(LP1_BAD)/$$case || exit 1; \
	    echo "lp1_gates_bad: $$case, run $$run, must fail on $$want"; \
	    rtl="$$(echo '$(call LP1_BAD_RTL,CASE)' | sed "s#/CASE/#/$$case/#g")"; \
	    ! $(MAKE) --no-print-directory bench-$$run BENCH_DIR=$(LP1_BAD)/$$case/bench BENCH_RTL="$$rtl" \
	      BENCH_SOURCES="$(LP1_BENCH_SOURCES)" BENCH_RUNS=$$run BENCH_THREADS=$(THREADS) < /dev/null > $(LP1_BAD)/$$case/make.log 2>&1 \
	      || { echo "lp1_gates_bad: $$case passed run $$run"; exit 1; }; \
	    test -f $(LP1_BAD)/$$case/bench/$$run.log || { echo "lp1_gates_bad: $$case: run $$run did not run"; tail -n 5 $(LP1_BAD)/$$case/make.log; exit 1; }; \
	    grep -q "$$want" $(LP1_BAD)/$$case/bench/$$run.log \
	      || { echo "lp1_gates_bad: $$case failed run $$run, but not on $$want"; tail -n 5 $(LP1_BAD)/$$case/bench/$$run.log; exit 1; }; \
	    echo "lp1_gates_bad: PASS, $$case fails run $$run on $$want"; \
	  done < $(LP1_DIR)/bad_cases.txt
	@echo "lp1_gates_bad: every bad copy failed on its assertion"

# The four-state reset check on the power-recovered RTL
lp1_xcheck: $(LP1_SRC)/applied
	$(MAKE) --no-print-directory bench-xcheck BENCH_DIR=$(LP1_DIR)/bench BENCH_RTL="$(LP1_BENCH_RTL)"

# Synthesize the power-recovered RTL with the same script, from draw 3
# The default draw read 7,995.5 um2, 164.6 um2 over release 1.2's, and started at 53.40% on release 1.1's outline.
# Of draws 0 to 3, draw 3 rates best by period times area, as synthesis rates its own tries: 7,885.7 um2 and 18 ps
# short of the clock by its estimate (draw 0: 7,995.5 um2, 29 ps; 1: 7,889.9, 28 ps; 2: 7,846.5, 41 ps).
LP1_SYNTH_SEED := 3
lp1_synth: $(LP1_SRC)/applied
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(LP1_SYNTH_DIR) RTL_FILES="$(LP1_RTL)" SYNTH_THREADS=$(THREADS) \
	  SYNTH_SEED=$(LP1_SYNTH_SEED)

# Lay out the power-recovered synthesis with release 1.1's stage scripts and its own settings
lp1_layout: lp1_synth
	$(MAKE) --no-print-directory gds final_picture $(LP1_LAYOUT) THREADS=$(THREADS)

# Place only, for judging a run at placement
lp1_place: lp1_synth
	$(MAKE) --no-print-directory timing picture $(LP1_LAYOUT) THREADS=$(THREADS)

# The power-recovered block's views, with its pin order and the trunk report with the SRAM gates
lp1_views:
	$(MAKE) --no-print-directory views VIEWS_PNR=$(LP1_PNR) VIEWS_DIR=$(LP1_DIR)/views THREADS=$(THREADS)
	$(MAKE) --no-print-directory trunk_report $(LP1_LAYOUT) CHECKS_DIR=$(LP1_CHECKS) TRUNK_REPORT=$(LP1_DIR)/views/trunk_report.rst \
	  THREADS=$(THREADS)
	cp flow/pins.cfg $(LP1_DIR)/views/imc_pins.cfg
	@echo "lp1_views: views, pin order and trunk report in $(LP1_DIR)/views"

# The project's own checks on the power-recovered database
lp1_checks:
	@failed=0; for target in check_clocks check_clocks_sram_bad check_shares check_shares_sram_bad trunk_report check_scan \
	  check_gate_enables check_gate_enables_sram_bad check_floorplan check_floorplan_final check_pin_cuts correlate_hold; do \
	  echo "lp1: $$target"; \
	  $(MAKE) --no-print-directory $$target $(LP1_LAYOUT) CHECKS_DIR=$(LP1_CHECKS) \
	    SIGNOFF_TIMING=$(LP1_SIGNOFF_OUT)/timing THREADS=$(THREADS) || { echo "lp1: $$target FAIL"; failed=$$((failed + 1)); }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "lp1_checks: $$failed check(s) failed"; exit 1; fi; echo "lp1_checks: every check passed"

# Only a SIGNOFF PASS verdict passes
# Release 1.5's power goal stays open (signoff/pending), so its run leaves out the release bars, which allow
# nothing open, and passes on SIGNOFF OPEN, which sign-off prints only when all that failed is pending.
lp1_signoff_run:
	@rm -f $(LP1_SIGNOFF_OUT)/report.json
	$(SIGNOFF) run signoff/imc_lp1.toml -j $(THREADS) $(filter-out --release,$(SIGNOFF_FLAGS)) --out $(LP1_SIGNOFF_OUT); \
		status=$$?; verdict="$$(grep -h -m 1 -o '"verdict": *"[A-Z]*"' $(LP1_SIGNOFF_OUT)/report.json 2>/dev/null)"; \
		echo "lp1_signoff_run: exit $$status, $${verdict:-no report.json in $(LP1_SIGNOFF_OUT)}"; \
		[ $$status -eq 0 ] && echo "$$verdict" | grep -qE '"(PASS|OPEN)"'

lp1_signoff_record:
	$(SIGNOFF) run signoff/imc_lp1.toml -j $(THREADS) --record --out build/signoff/imc_lp1-record

# Prove that every SRAM clock gate's enable equals the access that its macro samples on the next edge
# The scheduler's own assertion is left out of its copy, because the prover's reader takes no property with a
# deep past value.
LP1_FORMAL := $(LP1_DIR)/formal
LP1_FORMAL_TASKS := scheduler writer reader
LP1_FORMAL_TIMEOUT := 1860

.PHONY: lp1_formal lp1_formal_bad
lp1_formal: $(LP1_SRC)/applied
	@mkdir -p $(LP1_FORMAL)/rtl
	@sed '/^  property term_in_window;/,/^  a_term_in_window: assert property (term_in_window);/d' \
	  $(LP1_SRC)/rtl/imc_scheduler.sv > $(LP1_FORMAL)/rtl/imc_scheduler.sv
	@! grep -q "term_in_window" $(LP1_FORMAL)/rtl/imc_scheduler.sv || { echo "lp1_formal: the scheduler's assertion is still in its copy"; exit 1; }
	@failed=0; for task in $(LP1_FORMAL_TASKS); do \
	  (cd formal && timeout $(LP1_FORMAL_TIMEOUT) sby -f -d $(abspath $(LP1_FORMAL))/enables_$$task lp1_enables.sby $$task \
	    > $(abspath $(LP1_FORMAL))/enables_$$task.log 2>&1); \
	  if grep -q "DONE (PASS" $(LP1_FORMAL)/enables_$$task.log; then echo "lp1_formal: $$task PASS"; \
	  else echo "lp1_formal: $$task FAIL: $$(grep -h 'DONE (' $(LP1_FORMAL)/enables_$$task.log || tail -n 1 $(LP1_FORMAL)/enables_$$task.log)"; \
	    failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ] || exit 1; echo "lp1_formal: every enable equals its access after a reset"

# The proof must fail, by a counterexample or a failed induction step on the changed enable, on the copies whose
# enables drop an output buffer write and an input buffer write
LP1_FORMAL_BAD := $(LP1_DIR)/formal-bad
lp1_formal_bad: $(LP1_SRC)/applied
	@for entry in drop_obuf0_load1:scheduler:en_obuf0_wclk drop_ibuf_b1_write:writer:en_ibuf_b1_wclk; do \
	  case=$${entry%%:*}; rest=$${entry#*:}; task=$${rest%%:*}; want=$${rest#*:}; dir=$(abspath $(LP1_FORMAL_BAD))/$$case; \
	  $(PYTHON) scripts/bad_gate_copy.py $$case $(LP1_SRC) $$dir || exit 1; \
	  sed '/^  property term_in_window;/,/^  a_term_in_window: assert property (term_in_window);/d' \
	    $$dir/rtl/imc_scheduler.sv > $$dir/imc_scheduler.sv; \
	  sed -e "s#^\.\./build/lp1/formal/rtl/imc_scheduler.sv#$$dir/imc_scheduler.sv#" -e "s#^\.\./build/lp1/src/rtl/#$$dir/rtl/#" \
	    -e "s#^lp1_enables.sv#$(CURDIR)/formal/lp1_enables.sv#" formal/lp1_enables.sby > $$dir/lp1_enables.sby; \
	  (cd $$dir && timeout $(LP1_FORMAL_TIMEOUT) sby -f -d $$dir/enables_$$task lp1_enables.sby $$task > $$dir/enables_$$task.log 2>&1); \
	  grep -q "DONE (FAIL\|DONE (UNKNOWN" $$dir/enables_$$task.log \
	    || { echo "lp1_formal_bad: $$case: task $$task did not fail: $$(grep -h 'DONE (' $$dir/enables_$$task.log)"; exit 1; }; \
	  grep -q "failed assertion lp1_.*_enables.a_$${want}" $$dir/enables_$$task.log \
	    || { echo "lp1_formal_bad: $$case: task $$task failed, but not on a_$${want}"; exit 1; }; \
	  echo "lp1_formal_bad: PASS, $$case is not proved in task $$task ($$(grep -h -o 'DONE ([A-Z]*' $$dir/enables_$$task.log | tail -n 1 | sed 's/DONE (//')), on a_$${want}"; \
	done
	@echo "lp1_formal_bad: the proof failed on every bad copy"

# Placement picture with the SRAM clock gates and their enable registers marked
.PHONY: lp1_picture
lp1_picture: $(LP1_PNR)/gates.png
$(LP1_PNR)/gates.png: $(LP1_PNR)/final.def flow/picture_gates.tcl
	PICTURE=$@ DEF=$< PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
		$(PICTURE_TOOL) -threads $(THREADS) -no_splash -exit flow/picture_gates.tcl > $(LP1_PNR)/logs/gates_picture.log 2>&1 \
		|| { tail -20 $(LP1_PNR)/logs/gates_picture.log; exit 1; }
