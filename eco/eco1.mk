# Release 1.2: ECO 1, the ring mend and the swap index mend on release 1.1's RTL

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch eco/ring_rtl.patch eco/ring_bench.patch eco/swap_rtl.patch \
	eco/swap_bench.patch
ECO1_TREES := rtl tb model macros sim
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_BENCH_RTL := $(addprefix $(ECO1_SRC)/,$(wildcard rtl/*.sv) $(wildcard macros/*.sv) sim/asap7_cells.sv)
ECO1_BENCH_SOURCES := $(ECO1_SRC)/model/imc_model_pkg.sv $(ECO1_SRC)/tb/imc_tb.sv
ECO1_SYNTH := $(ECO1_DIR)/synth/imc.v
ECO1_PNR := $(ECO1_DIR)/pnr
ECO1_CHECKS := $(ECO1_DIR)/checks
ECO1_SIGNOFF_OUT ?= build/signoff/imc_eco1

# Release 1.2's layout variables, passed to every layout and check rule
ECO1_LAYOUT := PNR_DIR=$(ECO1_PNR) NETLIST=$(ECO1_SYNTH) SDC=constraints/func.sdc PNR_SETTINGS=flow/settings_eco1.tcl

# Bench runs of the ECO: the frozen runs and the ECO's own
# Sign-off's bench takes at most twelve runs, so the four runs of the ECO review are the project's alone.
ECO1_NEW_RUNS := window skip_seven restart_phase restart_busy restart_hold
BENCH_ARGS_window := +test=window
BENCH_ARGS_skip_seven := +test=skip_seven
BENCH_ARGS_restart_phase := +test=restart_phase
BENCH_ARGS_restart_busy := +test=restart_busy
BENCH_ARGS_restart_hold := +test=restart_hold
# The ring mend's runs: ring requests around a dfe restart and a core reset
RING_RUNS := ring_restart_status ring_restart_write ring_reset_commit
BENCH_ARGS_ring_restart_status := +test=ring_restart_status
BENCH_ARGS_ring_restart_write := +test=ring_restart_write
BENCH_ARGS_ring_reset_commit := +test=ring_reset_commit
# The swap index mend's run: a dfe restart at every offset from a swap
SWAP_RUNS := swap_restart
BENCH_ARGS_swap_restart := +test=swap_restart
ECO1_BENCH_RUNS := $(BENCH_RUNS) $(ECO1_NEW_RUNS) $(RING_RUNS) $(SWAP_RUNS)

.PHONY: eco1_src eco1_bench eco1_bench_frozen eco1_synth eco1_layout eco1_place eco1_checks eco1_signoff_run \
	eco1_signoff_record ring_bench_unmended swap_bench_unmended

# Copy the frozen sources and apply the patches
# The patched tree is made aside and only files whose content differs are copied over, so that
# a change to the bench alone never makes synthesis or the layout run again.
eco1_src: $(ECO1_SRC)/applied

$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(shell find $(ECO1_TREES) -type f 2>/dev/null)
	@rm -rf $(ECO1_DIR)/src.new
	@mkdir -p $(ECO1_DIR)/src.new $(ECO1_SRC)
	@cp -r $(ECO1_TREES) $(ECO1_DIR)/src.new/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO1_DIR)/src.new < $$patch \
	    || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@! find $(ECO1_DIR)/src.new -name '*.rej' -o -name '*.orig' | grep . || { echo "eco1: rejected hunks"; exit 1; }
	@cd $(ECO1_DIR)/src.new && find . -type f | while read -r file; do \
	  if ! cmp -s "$$file" "../src/$$file"; then mkdir -p "$$(dirname "../src/$$file")"; cp "$$file" "../src/$$file"; \
	    echo "eco1: updated $$file"; fi; \
	done
	@cd $(ECO1_SRC) && find . -type f ! -name applied | while read -r file; do \
	  [ -e "../src.new/$$file" ] || { rm "$$file"; echo "eco1: removed $$file"; }; \
	done
	@rm -rf $(ECO1_DIR)/src.new
	@touch $@

$(ECO1_RTL) $(ECO1_BENCH_SOURCES): $(ECO1_SRC)/applied ;

# Run the patched testbench on the patched RTL
eco1_bench: $(ECO1_SRC)/applied
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO1_DIR)/bench BENCH_RTL="$(ECO1_BENCH_RTL)" \
	  BENCH_SOURCES="$(ECO1_BENCH_SOURCES)" BENCH_RUNS="$(ECO1_BENCH_RUNS)" BENCH_THREADS=$(THREADS)

# Run the patched testbench on the frozen RTL of release 1.1; the ECO's new checks must fail there
eco1_bench_frozen: $(ECO1_SRC)/applied
	-$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO1_DIR)/bench-frozen BENCH_RTL="$(wildcard rtl/*.sv) $(wildcard macros/*.sv) sim/asap7_cells.sv" \
	  BENCH_SOURCES="$(ECO1_BENCH_SOURCES)" BENCH_RUNS="$(ECO1_BENCH_RUNS)" BENCH_THREADS=$(THREADS)

# Run a mend's runs on release 1.2's and release 1.5's RTL without that mend; every run must fail with failing
# cases counted, and a run that does not get that far fails the target.
# $(1) target, $(2) release 1.2's patches, $(3) release 1.5's patches, $(4) runs, $(5) what the runs test
define unmended_bench
	@for tree in rel12 rel15; do \
	  src=build/$(1)/$$tree/src; rm -rf $$src; mkdir -p $$src; cp -r $(ECO1_TREES) $$src/; \
	  patches="$(2)"; [ $$tree = rel15 ] && patches="$(3)"; \
	  for patch in $$patches; do \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $$src < $$patch > /dev/null \
	      || { echo "$(1): $$patch does not apply"; exit 1; }; \
	  done; \
	  echo "$(1): $$tree without the mend"; \
	  $(MAKE) --no-print-directory bench BENCH_DIR=build/$(1)/$$tree/bench \
	    BENCH_RTL="$$(echo $$src/rtl/*.sv $$src/macros/*.sv) $$src/sim/asap7_cells.sv" \
	    BENCH_SOURCES="$$src/model/imc_model_pkg.sv $$src/tb/imc_tb.sv" BENCH_RUNS="$(4)" \
	    BENCH_THREADS=$(THREADS) > build/$(1)/$$tree/make.log 2>&1; \
	  for run in $(4); do \
	    log=build/$(1)/$$tree/bench/$$run.log; \
	    line=$$(grep -h -o "$$run: [0-9]* of [0-9]* cases failed" $$log 2>/dev/null); \
	    if grep -q "^BENCH FAIL" $$log 2>/dev/null && [ -n "$$line" ] && [ "$${line#$$run: 0 }" = "$$line" ]; then \
	      echo "$(1): $$tree $$line, as it must"; \
	    else echo "$(1): $$tree $$run did not fail with counted cases ($${line:-no count})"; exit 1; fi; \
	  done; \
	done
	@echo "$(1): PASS, every $(5) run fails on the RTL without the mend"
endef

# The ring mend's runs without the ring mend
RING_UNMENDED_PATCHES_rel12 := eco/eco1_rtl.patch eco/eco1_bench.patch eco/ring_bench.patch
RING_UNMENDED_PATCHES_rel15 := $(RING_UNMENDED_PATCHES_rel12) lp1/lp1_rtl.patch
ring_bench_unmended:
	$(call unmended_bench,ring_bench_unmended,$(RING_UNMENDED_PATCHES_rel12),$(RING_UNMENDED_PATCHES_rel15),$(RING_RUNS),ring)

# The swap index mend's run without the swap index mend
SWAP_UNMENDED_PATCHES_rel12 := eco/eco1_rtl.patch eco/eco1_bench.patch eco/ring_rtl.patch eco/ring_bench.patch \
	eco/swap_bench.patch
SWAP_UNMENDED_PATCHES_rel15 := $(SWAP_UNMENDED_PATCHES_rel12) lp1/lp1_rtl.patch lp1/ring_lp1.patch
swap_bench_unmended:
	$(call unmended_bench,swap_bench_unmended,$(SWAP_UNMENDED_PATCHES_rel12),$(SWAP_UNMENDED_PATCHES_rel15),$(SWAP_RUNS),swap index)

# Synthesize the patched RTL with the same script
eco1_synth: $(ECO1_SRC)/applied
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_DIR)/synth RTL_FILES="$(ECO1_RTL)" SYNTH_THREADS=$(THREADS)

# Lay out the patched RTL with release 1.1's stage scripts on release 1.1's outline
eco1_layout: eco1_synth
	$(MAKE) --no-print-directory gds final_picture $(ECO1_LAYOUT) THREADS=$(THREADS)

# Place only, for judging a run at placement
eco1_place: eco1_synth
	$(MAKE) --no-print-directory timing picture $(ECO1_LAYOUT) THREADS=$(THREADS)

# The project's own checks on release 1.2's database
eco1_checks:
	@failed=0; for target in check_clocks check_shares trunk_report check_scan check_floorplan check_floorplan_final \
	  check_pin_cuts correlate_hold; do \
	  echo "eco1: $$target"; \
	  $(MAKE) --no-print-directory $$target $(ECO1_LAYOUT) CHECKS_DIR=$(ECO1_CHECKS) \
	    SIGNOFF_TIMING=$(ECO1_SIGNOFF_OUT)/timing THREADS=$(THREADS) || { echo "eco1: $$target FAIL"; failed=$$((failed + 1)); }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "eco1_checks: $$failed check(s) failed"; exit 1; fi; echo "eco1_checks: every check passed"

# Only a SIGNOFF PASS verdict passes
eco1_signoff_run:
	@rm -f $(ECO1_SIGNOFF_OUT)/report.json
	$(SIGNOFF) run signoff/imc_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_OUT); status=$$?; \
		verdict="$$(grep -h -m 1 -o '"verdict": *"[A-Z]*"' $(ECO1_SIGNOFF_OUT)/report.json 2>/dev/null)"; \
		echo "eco1_signoff_run: exit $$status, $${verdict:-no report.json in $(ECO1_SIGNOFF_OUT)}"; \
		[ $$status -eq 0 ] && echo "$$verdict" | grep -q '"PASS"'

eco1_signoff_record:
	$(SIGNOFF) run signoff/imc_eco1.toml -j $(THREADS) --record --out build/signoff/imc_eco1-record

# Four-state reset check of the patched RTL
.PHONY: eco1_xcheck
eco1_xcheck: $(ECO1_SRC)/applied
	$(MAKE) --no-print-directory bench-xcheck BENCH_DIR=$(ECO1_DIR)/bench BENCH_RTL="$(ECO1_BENCH_RTL)"

# The equivalence proofs of the three mutants that survive on release 1.1, on the patched RTL, with the miters
# for its ports. ECO 1's draw numbers them 19, 93 and 96; the proofs keep release 1.1's numbers.
.PHONY: eco1_formal
eco1_formal: $(ECO1_SRC)/applied
	FORMAL_RTL=$(abspath $(ECO1_SRC)/rtl) $(MAKE) --no-print-directory formal-mutants FORMAL_SBY_DIR=formal/ring

# Mutants 17, 18 and 23 of ECO 1's draw, which are not equivalent (runs/eco-01.rst, Mutants)
# formal/mN.sby has these tasks. cause is a proof that every output and register of the design and the mutant
# stay equal until the cause that formal/miter_mN.sv names, and must end DONE (PASS). bmc checks that every
# output is equal from a reset, and must end DONE (FAIL): the outputs first differ at the step given here,
# after the cause, as formal/trace_report.py reads from the trace. fixed (23 only) is bmc with the pair sets
# fixed and no swap, and must fail in the same way. A target that passes thus says that its mutant differs
# as recorded. None of them proves an equivalence, so they stay out of eco1_formal.
ECO1_FORMAL_DIR := build/eco1/formal
ECO1_FORMAL_DIFFER := 17 18 23
ECO1_FORMAL_CHECKS := 17_bmc 18_bmc 23_bmc 23_fixed
ECO1_FORMAL_STEP_17 := 11
ECO1_FORMAL_STEP_18 := 11
ECO1_FORMAL_STEP_23 := 12
# Each task's own limit (the .sby files) has room for a machine three to four times slower than the one that
# recorded the times in the run record (the longest, mutant 23's bmc, took 7 min 12 s there): 1,800 s for bmc and
# fixed, 900 s for cause, and this outer limit a minute above the longest. A time-out still fails the check.
ECO1_FORMAL_TIMEOUT := 1860

# Run task $(3) of $(1).sby in folder $(2), with the work folder and log in $(4); print its result
define eco1_sby
(cd $(2) && timeout $(ECO1_FORMAL_TIMEOUT) sby -f -d $(abspath $(4))/$(1)_$(3) $(1).sby $(3) > $(abspath $(4))/$(1)_$(3).log 2>&1); \
  grep -h "DONE (" $(abspath $(4))/$(1)_$(3).log || tail -n 1 $(abspath $(4))/$(1)_$(3).log
endef

# True when task $(3) of mutant $(1) in work folder $(2) failed at the recorded step, after the cause
define eco1_differs
grep -q "DONE (FAIL" $(2)/m$(1)_$(3).log \
  && grep -q "failed assertion miter_m$(1)\.ports at .* step $(ECO1_FORMAL_STEP_$(1))$$" $(2)/m$(1)_$(3).log \
  && $(PYTHON) formal/trace_report.py $(2)/m$(1)_$(3)/engine_0/trace.vcd --expect-step $(ECO1_FORMAL_STEP_$(1)) \
     > $(2)/m$(1)_$(3)_difference.txt
endef

# The copies of the design and mutant $(1), and the proof of its cause
define eco1_formal_cause
	@mkdir -p $(ECO1_FORMAL_DIR)
	@FORMAL_RTL=$(abspath $(ECO1_SRC)/rtl) $(PYTHON) formal/mutate.py $(1) $(ECO1_FORMAL_DIR)/rtl_m$(1)
	@echo "eco1 formal: mutant $(1), task cause (proof)"
	@$(call eco1_sby,m$(1),formal,cause,$(ECO1_FORMAL_DIR))
	@grep -q "DONE (PASS" $(ECO1_FORMAL_DIR)/m$(1)_cause.log \
	  || { echo "eco1 formal: mutant $(1): the cause is not proved"; exit 1; }
endef

# Task $(2) of mutant $(1), which must end in the recorded counterexample
define eco1_formal_differ
	@echo "eco1 formal: mutant $(1), task $(2) (every output equal from a reset; a counterexample is expected)"
	@$(call eco1_sby,m$(1),formal,$(2),$(ECO1_FORMAL_DIR))
	@$(call eco1_differs,$(1),$(ECO1_FORMAL_DIR),$(2)) \
	  || { echo "eco1 formal: mutant $(1), task $(2): the bounded check did not end in the recorded counterexample, outputs first differing at step $(ECO1_FORMAL_STEP_$(1)) after the cause"; \
	       tail -n 3 $(ECO1_FORMAL_DIR)/m$(1)_$(2)_difference.txt 2>/dev/null; exit 1; }
	@tail -n 3 $(ECO1_FORMAL_DIR)/m$(1)_$(2)_difference.txt | head -n 2 | sed 's/^/eco1 formal: mutant $(1), task $(2): /'
	@echo "eco1 formal: mutant $(1), task $(2): DIFFERS at the scheduler's outputs from step $(ECO1_FORMAL_STEP_$(1)), as recorded: not equivalent"
endef

.PHONY: eco1_formal_bounded eco1_formal_bounded_bad $(addprefix eco1_formal_m,$(ECO1_FORMAL_DIFFER) $(ECO1_FORMAL_CHECKS))
$(foreach m,$(ECO1_FORMAL_DIFFER),$(eval eco1_formal_m$(m): $(ECO1_SRC)/applied ; $$(call eco1_formal_cause,$(m))))
$(foreach c,$(ECO1_FORMAL_CHECKS),$(eval eco1_formal_m$(c): eco1_formal_m$(firstword $(subst _, ,$(c))) ; \
  $$(call eco1_formal_differ,$(firstword $(subst _, ,$(c))),$(lastword $(subst _, ,$(c))))))

eco1_formal_bounded: $(addprefix eco1_formal_m,$(ECO1_FORMAL_CHECKS))
	@echo "eco1_formal_bounded: mutants $(ECO1_FORMAL_DIFFER) differ from the design as recorded; none is equivalent"

# The checks side by side, as the whole sign-off run calls them
.PHONY: eco1_formal_bounded_jobs
eco1_formal_bounded_jobs:
	$(MAKE) --no-print-directory -j 4 eco1_formal_bounded

# Negative checks. The design itself in the place of mutant 17 must give no counterexample, so that the check
# above fails on it. Each mutant with a second change beside it (formal/mutate.py, 17bad, 18bad, 23bad)
# must leave its cause unproved.
ECO1_FORMAL_BAD := $(ECO1_FORMAL_DIR)/bad

# Write change $(1) in the place of mutant $(2), and a copy of m$(2).sby that reads it, into $(ECO1_FORMAL_BAD)/$(1)
define eco1_formal_bad_copy
FORMAL_RTL=$(abspath $(ECO1_SRC)/rtl) $(PYTHON) formal/mutate.py $(1) $(ECO1_FORMAL_BAD)/$(1) --as $(2) && \
sed -e "s#^\.\./build/eco1/formal/rtl_m$(2)/#$(abspath $(ECO1_FORMAL_BAD)/$(1))/#" -e "s#^\.\./#$(CURDIR)/#" \
  -e "s#^miter_#$(CURDIR)/formal/miter_#" formal/m$(2).sby > $(ECO1_FORMAL_BAD)/$(1)/m$(2).sby
endef

eco1_formal_bounded_bad: $(ECO1_SRC)/applied
	@mkdir -p $(ECO1_FORMAL_BAD)
	@$(call eco1_formal_bad_copy,same,17)
	@echo "eco1 formal: the design in the place of mutant 17, task bmc"
	@$(call eco1_sby,m17,$(ECO1_FORMAL_BAD)/same,bmc,$(ECO1_FORMAL_BAD)/same)
	@! { $(call eco1_differs,17,$(ECO1_FORMAL_BAD)/same,bmc); } \
	  || { echo "eco1_formal_bounded_bad: the design itself differs from the design"; exit 1; }
	@grep -q "DONE (PASS" $(ECO1_FORMAL_BAD)/same/m17_bmc.log \
	  || { echo "eco1_formal_bounded_bad: the design in the place of mutant 17 was not checked to the end"; exit 1; }
	@echo "eco1 formal: PASS, the design in the place of mutant 17 is equal to step $(ECO1_FORMAL_STEP_17), and the check of 17 fails on it"
	@for m in $(ECO1_FORMAL_DIFFER); do \
	  $(call eco1_formal_bad_copy,$${m}bad,$${m}) || exit 1; \
	  echo "eco1 formal: mutant $$m with a second change, task cause"; \
	  $(call eco1_sby,m$${m},$(ECO1_FORMAL_BAD)/$${m}bad,cause,$(ECO1_FORMAL_BAD)/$${m}bad); \
	  if grep -q "DONE (PASS" $(ECO1_FORMAL_BAD)/$${m}bad/m$${m}_cause.log; then \
	    echo "eco1_formal_bounded_bad: the cause of $$m is proved on a copy with a second change"; exit 1; fi; \
	  grep -q "DONE (FAIL\|DONE (UNKNOWN" $(ECO1_FORMAL_BAD)/$${m}bad/m$${m}_cause.log \
	    || { echo "eco1_formal_bounded_bad: the check of $$m's cause on a copy with a second change did not end"; exit 1; }; \
	  echo "eco1 formal: PASS, the cause of $$m is not proved with a second change"; \
	done
	@echo "eco1_formal_bounded_bad: PASS, each negative check failed as it should"
