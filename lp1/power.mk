# Power of releases 1.2 and 1.5 at the rated load and at half load

POWER_DIR := build/lp1/power
POWER_CELLS := $(POWER_DIR)/cells
POWER_SDC := constraints/func.sdc
POWER_DUMP := scripts/activity_dump.sv
POWER_HALF_PATCH := lp1/half_load_bench.patch
POWER_STA = openroad -threads 1 -no_splash -exit
POWER_JOBS ?= $(THREADS)

# Releases by build folder, loads by bench test
POWER_RELEASES := eco1 lp1
POWER_LOADS := rated half
POWER_NAME_eco1 := 1.2
POWER_NAME_lp1 := 1.5
POWER_SRC_eco1 := $(ECO1_SRC)
POWER_SRC_lp1 := $(LP1_SRC)
POWER_PNR_eco1 := $(ECO1_PNR)
POWER_PNR_lp1 := $(LP1_PNR)
POWER_LIMITS_eco1 := signoff/imc.limits.toml
POWER_LIMITS_lp1 := signoff/imc_lp1.limits.toml
POWER_DESIGN_eco1 := imc_eco1
POWER_DESIGN_lp1 := imc_lp1
POWER_TEST_rated := workload
POWER_TEST_half := workload_half

# The rated figure of release 1.2 must lie within 2% of its recorded sign-off power
POWER_SIGNOFF := runs/signoff.csv
POWER_CALIBRATE := $(POWER_NAME_eco1)
POWER_TOLERANCE := 2

.PHONY: lp1_power lp1_power_bad

lp1_power:
	@$(MAKE) --no-print-directory -j $(POWER_JOBS) $(POWER_DIR)/power.txt
	@cat $(POWER_DIR)/power.txt

# Cell models of the netlist's bench
# These are the scan check's copies, whose flip-flop outputs are 20 ps late so that no leaf of the zero-delay
# clock tree sees a new value at its own edge. Each cell's inner nets are kept out of the dump, which takes
# five times as long to write with them.
$(POWER_CELLS)/cells.f:
	@$(MAKE) --no-print-directory scan_cells CHECKS_DIR=$(POWER_DIR)/scan
	@mkdir -p $(POWER_CELLS)
	@for file in $(POWER_DIR)/scan/cells/*_asap7sc7p5t_*.v; do \
	  awk '/^[[:space:]]*(input|output)[[:space:]]/ {ports = 1; print; next} \
	    ports {print "/* verilator tracing_off */"; ports = 0} \
	    /^end(module|primitive)/ {print "/* verilator tracing_on */"} {print}' \
	    $$file > $(POWER_CELLS)/$$(basename $$file); \
	done
	@ls $(abspath $(POWER_CELLS))/*_asap7sc7p5t_*.v > $@

# The release's bench with the half-load test added
define power_half_bench
$(POWER_DIR)/$(1)/half/tb/imc_tb.sv: $(POWER_SRC_$(1))/applied $(POWER_HALF_PATCH)
	@mkdir -p $$(@D)
	@cp $(POWER_SRC_$(1))/tb/imc_tb.sv $$@.new
	@patch --batch --forward --no-backup-if-mismatch --reject-file=- $$@.new < $(POWER_HALF_PATCH) > $$(@D)/patch.log 2>&1 \
	  || { cat $$(@D)/patch.log; rm -f $$@.new; echo "power: $(POWER_HALF_PATCH) does not apply to $(POWER_SRC_$(1))"; exit 1; }
	@mv $$@.new $$@
	@echo "power: $(POWER_NAME_$(1)) half: bench patched"
endef
$(foreach release,$(POWER_RELEASES),$(eval $(call power_half_bench,$(release))))

# Bench of release $(1) at load $(2): the release's own for the rated load
power_bench = $(if $(filter half,$(2)),$(POWER_DIR)/$(1)/half/tb/imc_tb.sv,$(POWER_SRC_$(1))/tb/imc_tb.sv)
power_case = $(POWER_NAME_$(1)) $(2)

# Build the netlist's bench
define power_build
	@mkdir -p $(POWER_DIR)/$(1)/$(2)
	@echo "power: $(power_case): building the bench of $(POWER_PNR_$(1))/final.v"
	@start=$$(date +%s); \
	  $(POWER_SIM_BUILD) --top-module imc_tb -Mdir $(POWER_DIR)/$(1)/$(2)/obj -f $(POWER_CELLS)/cells.f \
	    $(addprefix $(POWER_SRC_$(1))/,$(wildcard macros/*.sv)) $(POWER_PNR_$(1))/final.v \
	    $(POWER_SRC_$(1))/model/imc_model_pkg.sv $(power_bench) $(POWER_DUMP) > $(POWER_DIR)/$(1)/$(2)/build.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/$(1)/$(2)/build.log; echo "power: $(power_case): build FAIL"; exit 1; }; \
	  echo "power: $(power_case): built in $$(($$(date +%s) - start)) s"
endef

# Run the bench with the dump over the whole run; pass only on a last line of BENCH PASS
define power_whole
	@echo "power: $(power_case): whole run of +test=$(POWER_TEST_$(2))"
	@start=$$(date +%s); dir=$(POWER_DIR)/$(1)/$(2); rm -f $@; \
	  $$dir/obj/Vimc_tb +test=$(POWER_TEST_$(2)) +period_ns=1.0 +activity=$$dir/whole_dump.saif > $$dir/whole.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $$dir/whole.log | tail -n 1)" != "BENCH PASS" ] \
	     || grep -q -e "BENCH FAIL" -e "%Error" -e "^ERROR" $$dir/whole.log; then \
	    grep -m 5 -e "^ERROR" -e "%Error" $$dir/whole.log; \
	    echo "power: $(power_case): whole run FAIL (exit $$status), see $$dir/whole.log"; exit 1; \
	  fi; \
	  $(PYTHON) scripts/saif_scope.py --scope imc_tb/dut $$dir/whole_dump.saif $@ || exit 1; \
	  rm $$dir/whole_dump.saif; \
	  echo "power: $(power_case): whole run PASS in $$(($$(date +%s) - start)) s"
endef

# Run it again with the dump over the measurement window that the whole run printed
define power_window
	@start=$$(date +%s); dir=$(POWER_DIR)/$(1)/$(2); rm -f $@; \
	  from=$$(sed -n 's/^FIGURE window_start_ns //p' $$dir/whole.log); \
	  to=$$(sed -n 's/^FIGURE window_end_ns //p' $$dir/whole.log); \
	  if [ -z "$$from" ] || [ -z "$$to" ]; then echo "power: $(power_case): no window in $$dir/whole.log"; exit 1; fi; \
	  echo "power: $(power_case): window run, $$from to $$to ns"; \
	  $$dir/obj/Vimc_tb +test=$(POWER_TEST_$(2)) +period_ns=1.0 +activity=$$dir/window_dump.saif \
	    +activity_from_ns=$$from +activity_to_ns=$$to > $$dir/window.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $$dir/window.log | tail -n 1)" != "activity: dump to $$to ns" ] \
	     || grep -q -e "BENCH FAIL" -e "%Error" -e "^ERROR" $$dir/window.log; then \
	    grep -m 5 -e "^ERROR" -e "%Error" $$dir/window.log; \
	    echo "power: $(power_case): window run FAIL (exit $$status), see $$dir/window.log"; exit 1; \
	  fi; \
	  $(PYTHON) scripts/saif_scope.py --scope imc_tb/dut --from-ns $$from $$dir/window_dump.saif $@ || exit 1; \
	  rm $$dir/window_dump.saif; \
	  echo "power: $(power_case): window run PASS in $$(($$(date +%s) - start)) s"
endef

# Time the layout with both dumps
define power_sta
	@echo "power: $(power_case): power of $(POWER_PNR_$(1))/final.def"
	@start=$$(date +%s); dir=$(POWER_DIR)/$(1)/$(2); rm -f $@; \
	  PNR_DIR=$$dir POWER_OUT=$$dir POWER_SCOPE=imc_tb/dut POWER_ACTIVITY="whole $$dir/whole.saif window $$dir/window.saif" \
	    POWER_DEF=$(POWER_PNR_$(1))/final.def POWER_SPEF=$(POWER_PNR_$(1))/final.spef SDC=$(POWER_SDC) THREADS=1 \
	    $(POWER_STA) scripts/power_report.tcl > $$dir/power.log 2>&1; \
	  status=$$?; grep "^power:" $$dir/power.log | sed 's/^power:/power: $(power_case):/'; \
	  if [ $$status -ne 0 ]; then tail -n 5 $$dir/power.log; echo "power: $(power_case): power FAIL, see $$dir/power.log"; exit 1; fi; \
	  touch $@; \
	  echo "power: $(power_case): power done in $$(($$(date +%s) - start)) s"
endef

define power_rules
$(POWER_DIR)/$(1)/$(2)/obj/Vimc_tb: $(POWER_PNR_$(1))/final.v $(call power_bench,$(1),$(2)) $(POWER_SRC_$(1))/applied \
  $(POWER_CELLS)/cells.f $(POWER_DUMP)
	$$(call power_build,$(1),$(2))
$(POWER_DIR)/$(1)/$(2)/whole.saif: $(POWER_DIR)/$(1)/$(2)/obj/Vimc_tb scripts/saif_scope.py
	$$(call power_whole,$(1),$(2))
$(POWER_DIR)/$(1)/$(2)/window.saif: $(POWER_DIR)/$(1)/$(2)/whole.saif
	$$(call power_window,$(1),$(2))
$(POWER_DIR)/$(1)/$(2)/power.done: $(POWER_DIR)/$(1)/$(2)/whole.saif $(POWER_DIR)/$(1)/$(2)/window.saif \
  $(POWER_PNR_$(1))/final.def $(POWER_PNR_$(1))/final.spef $(POWER_SDC) scripts/power_report.tcl flow/common.tcl
	$$(call power_sta,$(1),$(2))
endef
$(foreach release,$(POWER_RELEASES),$(foreach load,$(POWER_LOADS),$(eval $(call power_rules,$(release),$(load)))))

POWER_CASES := $(foreach release,$(POWER_RELEASES),$(foreach load,$(POWER_LOADS),$(release)/$(load)))
POWER_TABLE_ARGS = $(foreach release,$(POWER_RELEASES),--release $(release) $(POWER_NAME_$(release)) \
  $(POWER_LIMITS_$(release)) $(POWER_DESIGN_$(release))) --loads $(POWER_LOADS) \
  --calibrate $(POWER_CALIBRATE) --tolerance $(POWER_TOLERANCE)

# The table of every release and load
$(POWER_DIR)/power.txt: $(addprefix $(POWER_DIR)/,$(addsuffix /power.done,$(POWER_CASES))) scripts/power_table.py \
  $(foreach release,$(POWER_RELEASES),$(POWER_LIMITS_$(release))) $(POWER_SIGNOFF)
	$(PYTHON) scripts/power_table.py --dir $(POWER_DIR) $(POWER_TABLE_ARGS) --signoff $(POWER_SIGNOFF) --out $@

# The checks must fail on bad inputs: a window report short of one SRAM clock pin, a record whose sign-off
# power of release 1.2 lies 5% higher, and a dump without one cell of the layout
POWER_BAD := $(POWER_DIR)/bad
lp1_power_bad: $(POWER_DIR)/power.txt
	@rm -rf $(POWER_BAD)
	@for case in $(POWER_CASES); do \
	  mkdir -p $(POWER_BAD)/pins/$$case; \
	  cp $(POWER_DIR)/$$case/*.json $(POWER_DIR)/$$case/*.tsv $(POWER_DIR)/$$case/whole.log $(POWER_BAD)/pins/$$case/; \
	  ln -s $(abspath $(POWER_DIR))/$$case/whole.saif $(abspath $(POWER_DIR))/$$case/window.saif $(POWER_BAD)/pins/$$case/; \
	done
	@sed -i '$$d' $(POWER_BAD)/pins/eco1/half/window_clock_pins.tsv
	@! $(PYTHON) scripts/power_table.py --dir $(POWER_BAD)/pins $(POWER_TABLE_ARGS) --signoff $(POWER_SIGNOFF) \
	  --out $(POWER_BAD)/pins/power.txt > $(POWER_BAD)/pins.log 2>&1 \
	  || { echo "lp1_power_bad: a report short of one clock pin passed"; exit 1; }
	@grep -x "power_table: FAIL: $(POWER_NAME_eco1) half window: 14 SRAM clock pins, not 15" $(POWER_BAD)/pins.log \
	  || { tail -n 3 $(POWER_BAD)/pins.log; echo "lp1_power_bad: the short report failed for another reason"; exit 1; }
	@awk -F, -v OFS=, '$$1 == "$(POWER_DESIGN_eco1)" && $$2 == "power_mw" {$$3 = $$3 * 1.05} {print}' $(POWER_SIGNOFF) \
	  > $(POWER_BAD)/signoff.csv
	@! $(PYTHON) scripts/power_table.py --dir $(POWER_DIR) $(POWER_TABLE_ARGS) --signoff $(POWER_BAD)/signoff.csv \
	  --out $(POWER_BAD)/signoff.txt > $(POWER_BAD)/signoff.log 2>&1 \
	  || { echo "lp1_power_bad: a sign-off figure 5% higher passed"; exit 1; }
	@grep "^power_table: FAIL: $(POWER_NAME_eco1) misses sign-off's" $(POWER_BAD)/signoff.log \
	  || { tail -n 3 $(POWER_BAD)/signoff.log; echo "lp1_power_bad: the higher figure failed for another reason"; exit 1; }
	@mkdir -p $(POWER_BAD)/dump
	@awk '!done && !skip && /^[[:space:]]*\(INSTANCE _[0-9]+_$$/ {skip = 1; depth = 0; print "power_bad: left out " $$2 > "/dev/stderr"} \
	  skip {depth += gsub(/\(/, "(") - gsub(/\)/, ")"); if (depth == 0) {skip = 0; done = 1}; next} {print}' \
	  $(POWER_DIR)/eco1/rated/whole.saif > $(POWER_BAD)/dump/whole.saif
	@! PNR_DIR=$(POWER_BAD)/dump POWER_OUT=$(POWER_BAD)/dump POWER_SCOPE=imc_tb/dut \
	  POWER_ACTIVITY="whole $(POWER_BAD)/dump/whole.saif" POWER_DEF=$(POWER_PNR_eco1)/final.def \
	  POWER_SPEF=$(POWER_PNR_eco1)/final.spef SDC=$(POWER_SDC) THREADS=1 \
	  $(POWER_STA) scripts/power_report.tcl > $(POWER_BAD)/dump/power.log 2>&1 \
	  || { echo "lp1_power_bad: a dump without one cell passed"; exit 1; }
	@grep "^power: whole: .* pins have no activity" $(POWER_BAD)/dump/power.log \
	  || { tail -n 3 $(POWER_BAD)/dump/power.log; echo "lp1_power_bad: the short dump failed for another reason"; exit 1; }
	@echo "lp1_power_bad: PASS, the table failed on the short report and the higher sign-off figure, the timer on the short dump"
