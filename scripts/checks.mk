# Clock, share and scan checks of the layout

CHECKS_DIR ?= build/checks
CLOCK_DB ?= $(firstword $(wildcard $(PNR_DIR)/final.odb $(PNR_DIR)/5_route.odb $(PNR_DIR)/4_cts.odb) $(PNR_DIR)/4_cts.odb)
CLOCK_SPEF ?= $(if $(findstring final.odb,$(CLOCK_DB)),$(wildcard $(PNR_DIR)/final.spef))
SHARE_NETLIST ?= $(firstword $(wildcard $(PNR_DIR)/final.v $(PNR_DIR)/3_place.v) $(PNR_DIR)/final.v)
SCAN_NETLIST ?= $(SHARE_NETLIST)
TRUNK_REPORT ?= $(PNR_DIR)/trunk_report.rst
CLOCK_OUT = $(CHECKS_DIR)/clocks/$(basename $(notdir $(CLOCK_DB)))
SCAN_OUT = $(CHECKS_DIR)/scan/$(basename $(notdir $(SCAN_NETLIST)))
ENABLE_DB ?= $(PNR_DIR)/final.odb
ENABLE_DEF ?= $(PNR_DIR)/final.def
ENABLE_OUT ?= $(CHECKS_DIR)/enables/$(basename $(notdir $(ENABLE_DB)))
ENABLE_SPEF ?= $(PNR_DIR)/final.spef
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS := $(CHECKS_DIR)/cells
SCAN_MACROS := $(wildcard macros/*.sv)

.PHONY: check_clocks check_clocks_bad check_shares check_shares_bad trunk_report check_scan check_scan_bad scan_cells \
	check_gate_enables check_gate_enables_bad enable_spef check_clocks_sram_bad check_shares_sram_bad check_gate_enables_sram_bad

# Run the clock checks on $(1), writing into $(2)
define clock_checks
	@rm -f $(2)/clock_figures.txt
	@mkdir -p $(2)
	@CHECK_DB=$(1) CHECK_OUT=$(2) CHECK_SPEF=$(CLOCK_SPEF) PNR_DIR=$(2) SDC=$(SDC) PNR_SETTINGS=$(PNR_SETTINGS) \
	  THREADS=$(CHECK_THREADS) $(CHECK_PNR_RUN) scripts/clock_checks.tcl > $(2)/clocks.log 2>&1; status=$$?; \
	  grep -v -E '$(CHECK_PNR_NOISE)' $(2)/clocks.log; exit $$status
endef

check_clocks:
	$(call clock_checks,$(CLOCK_DB),$(CLOCK_OUT))

# One gate behind six extra buffers must fail the gate window
check_clocks_bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@CHECK_DB=$(CLOCK_DB) BAD_DB=$(CHECKS_DIR)/bad/clocks_bad.odb PNR_DIR=$(CHECKS_DIR)/bad PNR_SETTINGS=$(PNR_SETTINGS) \
	  THREADS=$(CHECK_THREADS) $(CHECK_PNR_RUN) scripts/clock_bad.tcl > $(CHECKS_DIR)/bad/clock_bad.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/bad/clock_bad.log; exit 1; }
	@grep "^bad case" $(CHECKS_DIR)/bad/clock_bad.log
	@! $(MAKE) --no-print-directory check_clocks CLOCK_DB=$(CHECKS_DIR)/bad/clocks_bad.odb CLOCK_SPEF= \
	  || { echo "check_clocks_bad: the delayed gate was not caught"; exit 1; }
	@grep -q "^FAIL gate arrival window" $(CHECKS_DIR)/clocks/clocks_bad/clocks.log
	@echo "check_clocks_bad: PASS, the clock checks failed on the delayed gate"

# Builds with SRAM clock gates only. A dfe_clk SRAM gate behind six extra buffers must fail the gated pins'
# insertion delay and the dfe_clk skew alone, and settings that ask for one SRAM gate more must fail the gate count alone.
SRAM_BAD := $(CHECKS_DIR)/bad/sram
SRAM_BAD_GATE := u_sram_gate_obuf0_rclk.u_icg
check_clocks_sram_bad:
	@grep -q -s "sram_gate_pattern" $(PNR_SETTINGS) /dev/null \
	  || { echo "check_clocks_sram_bad: the settings ($(PNR_SETTINGS)) name no SRAM clock gates"; exit 1; }
	@mkdir -p $(SRAM_BAD)
	@CHECK_DB=$(CLOCK_DB) BAD_DB=$(SRAM_BAD)/delayed.odb BAD_GATE=$(SRAM_BAD_GATE) PNR_DIR=$(SRAM_BAD) \
	  PNR_SETTINGS=$(PNR_SETTINGS) THREADS=$(CHECK_THREADS) $(CHECK_PNR_RUN) scripts/clock_bad.tcl > $(SRAM_BAD)/delayed.log 2>&1 \
	  || { tail -5 $(SRAM_BAD)/delayed.log; exit 1; }
	@grep "^bad case" $(SRAM_BAD)/delayed.log
	@! $(MAKE) --no-print-directory check_clocks CLOCK_DB=$(SRAM_BAD)/delayed.odb CLOCK_SPEF= CLOCK_OUT=$(SRAM_BAD)/delayed \
	  || { echo "check_clocks_sram_bad: the delayed SRAM gate was not caught"; exit 1; }
	@test "$$(grep '^FAIL' $(SRAM_BAD)/delayed/clocks.log | cut -d: -f1 | sort | tr '\n' ,)" \
	  = "FAIL dfe_clk skew,FAIL gated SRAM pin insertion delay," \
	  || { echo "check_clocks_sram_bad: the delayed SRAM gate failed other checks"; exit 1; }
	@cat $(PNR_SETTINGS) tests/cases/clocks_bad/sram_gate_count.tcl > $(SRAM_BAD)/count_settings.tcl
	@! $(MAKE) --no-print-directory check_clocks PNR_SETTINGS=$(SRAM_BAD)/count_settings.tcl CLOCK_OUT=$(SRAM_BAD)/count \
	  || { echo "check_clocks_sram_bad: the SRAM gate count was not caught"; exit 1; }
	@test "$$(grep '^FAIL' $(SRAM_BAD)/count/clocks.log | cut -d: -f1)" = "FAIL SRAM clock gates" \
	  || { echo "check_clocks_sram_bad: the SRAM gate count failed other checks"; exit 1; }
	@echo "check_clocks_sram_bad: PASS, the clock checks failed on the delayed SRAM gate and on the SRAM gate count"

check_shares:
	$(PYTHON) scripts/share_checks.py --netlist $(SHARE_NETLIST) --settings flow/settings.tcl $(PNR_SETTINGS)

# A small netlist with few gated flops and many SLVT cells must fail both shares
check_shares_bad:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/share_checks.py --netlist tests/cases/shares_bad/bad.v > $(CHECKS_DIR)/shares_bad.log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/shares_bad.log; \
	  if [ $$status -eq 0 ]; then echo "check_shares_bad: the bad netlist passed"; exit 1; fi
	@grep -q "^FAIL gated share" $(CHECKS_DIR)/shares_bad.log
	@grep -q "^FAIL SLVT share" $(CHECKS_DIR)/shares_bad.log
	@echo "check_shares_bad: PASS, both shares failed on the bad netlist"

# A flip-flop behind an SRAM clock gate must fail that check alone, with nine of ten flops behind a regional gate
check_shares_sram_bad:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/share_checks.py --netlist tests/cases/shares_bad/sram_gate.v --settings tests/cases/shares_bad/sram_gate.tcl \
	  > $(CHECKS_DIR)/shares_sram_bad.log 2>&1; status=$$?; cat $(CHECKS_DIR)/shares_sram_bad.log; \
	  if [ $$status -eq 0 ]; then echo "check_shares_sram_bad: the flop behind the SRAM gate passed"; exit 1; fi
	@test "$$(grep '^FAIL' $(CHECKS_DIR)/shares_sram_bad.log | cut -d: -f1)" = "FAIL SRAM gate loads" \
	  || { echo "check_shares_sram_bad: the netlist failed other checks"; exit 1; }
	@echo "check_shares_sram_bad: PASS, the check failed on the flop behind the SRAM gate alone"

# Extract the routed wires as the sign-off timing does, again once the DEF is newer.
# The DEF is no prerequisite: the layout rules would rebuild the whole database behind it.
enable_spef:
	@test -f $(ENABLE_DEF) || { echo "enables: $(ENABLE_DEF) is missing"; exit 1; }
	@mkdir -p $(dir $(ENABLE_SPEF)) $(CHECKS_DIR)
	@if [ ! -f $(ENABLE_SPEF) ] || [ $(ENABLE_DEF) -nt $(ENABLE_SPEF) ] || [ flow/extract.tcl -nt $(ENABLE_SPEF) ]; then \
	  echo "enables: extracting $(ENABLE_DEF)"; \
	  DEF=$(ENABLE_DEF) SPEF=$(ENABLE_SPEF) THREADS=$(CHECK_THREADS) \
	    $(CHECK_EXTRACT_RUN) flow/extract.tcl > $(CHECKS_DIR)/enable_extract.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/enable_extract.log; exit 1; }; \
	  grep "^extract: wrote" $(CHECKS_DIR)/enable_extract.log; \
	else echo "enables: $(ENABLE_SPEF) is newer than $(ENABLE_DEF)"; fi

# Time the gate enables at one corner, $(1) SS or FF, keeping the exit status for the verdict
define enable_run
	@mkdir -p $(ENABLE_OUT)
	@rm -f $(ENABLE_OUT)/enables_$(1).txt $(ENABLE_OUT)/enables_$(1).status
	@CHECK_DB=$(ENABLE_DB) CHECK_SPEF=$(ENABLE_SPEF) CHECK_OUT=$(ENABLE_OUT) ENABLE_CORNER=$(1) PNR_DIR=$(ENABLE_OUT) \
	  SDC=$(SDC) PNR_SETTINGS=$(PNR_SETTINGS) THREADS=$(CHECK_THREADS) $(CHECK_PNR_RUN) scripts/gate_enables.tcl > $(ENABLE_OUT)/enables_$(1).log 2>&1; \
	  echo $$? > $(ENABLE_OUT)/enables_$(1).status; grep -v -E '$(CHECK_PNR_NOISE)' $(ENABLE_OUT)/enables_$(1).log || true
endef

# Setup at SS and hold at FF both run before the verdict
check_gate_enables: enable_spef
	$(call enable_run,SS)
	$(call enable_run,FF)
	@if [ "$$(cat $(ENABLE_OUT)/enables_SS.status)$$(cat $(ENABLE_OUT)/enables_FF.status)" != 00 ]; then \
	  echo "check_gate_enables: FAIL on $(ENABLE_DB)"; exit 1; fi
	@echo "check_gate_enables: PASS on $(ENABLE_DB)"

# A false path on one enable, and an AND gate before another, must each fail that gate alone
ENABLE_BAD := $(CHECKS_DIR)/bad/enables
check_gate_enables_bad: enable_spef
	@mkdir -p $(ENABLE_BAD)
	@cat $(SDC) tests/cases/enables_bad/false_path.sdc > $(ENABLE_BAD)/false_path.sdc
	@! $(MAKE) --no-print-directory check_gate_enables SDC=$(ENABLE_BAD)/false_path.sdc ENABLE_OUT=$(ENABLE_BAD)/false_path \
	  || { echo "check_gate_enables_bad: the false path was not caught"; exit 1; }
	@for corner in SS FF; do \
	  grep -q -x -F "enables: FAIL at $$corner (1 of 25 gates: u_fir.u_gate_state[7].u_icg)" $(ENABLE_BAD)/false_path/enables_$$corner.log \
	  && grep -q -F "FAIL u_fir.u_gate_state[7].u_icg: exception on the path: set_false_path -setup -to" $(ENABLE_BAD)/false_path/enables_$$corner.log \
	  || { echo "check_gate_enables_bad: the false path failed at $$corner for another reason"; exit 1; }; \
	done
	@CHECK_DB=$(ENABLE_DB) BAD_DB=$(ENABLE_BAD)/logic_gate.odb BAD_DEF=$(ENABLE_BAD)/logic_gate.def PNR_DIR=$(ENABLE_BAD) \
	  THREADS=$(CHECK_THREADS) $(CHECK_PNR_RUN) tests/cases/enables_bad/logic_gate.tcl > $(ENABLE_BAD)/logic_gate.log 2>&1 \
	  || { tail -5 $(ENABLE_BAD)/logic_gate.log; exit 1; }
	@grep "^bad case" $(ENABLE_BAD)/logic_gate.log
	@! $(MAKE) --no-print-directory check_gate_enables ENABLE_DB=$(ENABLE_BAD)/logic_gate.odb ENABLE_DEF=$(ENABLE_BAD)/logic_gate.def \
	  ENABLE_OUT=$(ENABLE_BAD)/logic_gate ENABLE_SPEF=$(ENABLE_BAD)/logic_gate.spef \
	  || { echo "check_gate_enables_bad: the AND gate was not caught"; exit 1; }
	@for corner in SS FF; do \
	  grep -q -x -F "enables: FAIL at $$corner (1 of 25 gates: u_summing.u_gate_acc[1].u_icg)" $(ENABLE_BAD)/logic_gate/enables_$$corner.log \
	  && grep -q -F "FAIL u_summing.u_gate_acc[1].u_icg: logic between register and ENA: bad_enable_and (AND2x2_ASAP7_75t_R)" \
	    $(ENABLE_BAD)/logic_gate/enables_$$corner.log \
	  || { echo "check_gate_enables_bad: the AND gate failed at $$corner for another reason"; exit 1; }; \
	done
	@echo "check_gate_enables_bad: PASS, the check failed on the false path and on the AND gate, each at that gate alone"

# Builds with SRAM clock gates only: an AND gate before one dfe_clk SRAM gate's ENA must fail that gate alone
check_gate_enables_sram_bad: enable_spef
	@grep -q -s "sram_gate_pattern" $(PNR_SETTINGS) /dev/null \
	  || { echo "check_gate_enables_sram_bad: the settings ($(PNR_SETTINGS)) name no SRAM clock gates"; exit 1; }
	@mkdir -p $(ENABLE_BAD)
	@CHECK_DB=$(ENABLE_DB) BAD_DB=$(ENABLE_BAD)/sram_logic_gate.odb BAD_DEF=$(ENABLE_BAD)/sram_logic_gate.def PNR_DIR=$(ENABLE_BAD) \
	  THREADS=$(CHECK_THREADS) $(CHECK_PNR_RUN) tests/cases/enables_bad/sram_logic_gate.tcl > $(ENABLE_BAD)/sram_logic_gate.log 2>&1 \
	  || { tail -5 $(ENABLE_BAD)/sram_logic_gate.log; exit 1; }
	@grep "^bad case" $(ENABLE_BAD)/sram_logic_gate.log
	@! $(MAKE) --no-print-directory check_gate_enables ENABLE_DB=$(ENABLE_BAD)/sram_logic_gate.odb \
	  ENABLE_DEF=$(ENABLE_BAD)/sram_logic_gate.def ENABLE_OUT=$(ENABLE_BAD)/sram_logic_gate ENABLE_SPEF=$(ENABLE_BAD)/sram_logic_gate.spef \
	  || { echo "check_gate_enables_sram_bad: the AND gate was not caught"; exit 1; }
	@for corner in SS FF; do \
	  grep -q -x -F "enables: FAIL at $$corner (1 of 15 SRAM gates: u_sram_gate_obuf0_rclk.u_icg)" \
	    $(ENABLE_BAD)/sram_logic_gate/enables_$$corner.log \
	  && grep -q -F "FAIL u_sram_gate_obuf0_rclk.u_icg: logic between register and ENA: bad_enable_and (AND2x2_ASAP7_75t_R)" \
	    $(ENABLE_BAD)/sram_logic_gate/enables_$$corner.log \
	  || { echo "check_gate_enables_sram_bad: the AND gate failed at $$corner for another reason"; exit 1; }; \
	done
	@echo "check_gate_enables_sram_bad: PASS, the check failed on the AND gate before the SRAM gate, at that gate alone"

# The report is written even where a figure misses; the target then fails
trunk_report:
	-@$(MAKE) --no-print-directory check_clocks
	-@$(MAKE) --no-print-directory check_gate_enables
	@test -f $(CLOCK_OUT)/clock_figures.txt || { echo "trunk_report: the clock checks wrote no figures"; exit 1; }
	$(PYTHON) scripts/share_checks.py --netlist $(CLOCK_OUT)/checked.v --settings flow/settings.tcl $(PNR_SETTINGS) \
	  --clock-figures $(CLOCK_OUT)/clock_figures.txt --trunk-report $(TRUNK_REPORT) \
	  --enable-figures $(ENABLE_OUT) --enable-spef $(ENABLE_SPEF)

# Run-time copies of the cell models: one per Vt, flip-flop outputs 20 ps late
scan_cells: $(SCAN_CELLS)/cells.f
$(SCAN_CELLS)/cells.f:
	@mkdir -p $(SCAN_CELLS)
	@for vt in R L SL; do \
	  for file in $(CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.02 (\2, /' \
	      $$file > $(SCAN_CELLS)/$${vt}_$$(basename $$file); \
	  done; \
	done
	@ls $(abspath $(SCAN_CELLS))/*_asap7sc7p5t_*.v > $@

# Trace the chains, then shift through them in the simulator
define scan_run
	@mkdir -p $(2)
	@$(PYTHON) scripts/scan_chains.py --netlist $(1) --plusargs $(2)/chains.args; echo $$? > $(2)/trace.status
	@cd $(2) && $(CHECK_SIM_RUN) -f $(abspath $(SCAN_CELLS)/cells.f) $(abspath tb/imc_scan_tb.sv $(SCAN_MACROS) $(1)) \
	  --top imc_scan_tb $$(cat chains.args) > sim.log 2>&1; status=$$?; \
	  grep -E "^(scan|SCAN|PASS|FAIL)" sim.log; tail -n 2 sim.log | grep -v -E "^(scan|SCAN|PASS|FAIL)"; \
	  if [ $$status -ne 0 ] || [ "$$(cat trace.status)" != 0 ] || [ "$$(grep -c '^SCAN PASS' sim.log)" != 1 ]; then \
	    echo "scan: FAIL on $(1)"; exit 1; fi; echo "scan: PASS on $(1)"
endef

check_scan: $(SCAN_CELLS)/cells.f
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_OUT))

# Two flops of chains 2 and 5 trade scan inputs; the shift must fail
check_scan_bad: $(SCAN_CELLS)/cells.f
	@mkdir -p $(CHECKS_DIR)/bad
	$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_NETLIST) --swap-into $(CHECKS_DIR)/bad/scan_swapped.v
	@! $(MAKE) --no-print-directory check_scan SCAN_NETLIST=$(CHECKS_DIR)/bad/scan_swapped.v \
	  || { echo "check_scan_bad: the swapped chains were not caught"; exit 1; }
	@grep -q "^SCAN FAIL" $(CHECKS_DIR)/scan/scan_swapped/sim.log
	@echo "check_scan_bad: PASS, the shift failed on the swapped chains"

# Bump feed points of the IR-drop analysis, from the routed DEF
.PHONY: power_sources
POWER_SOURCES ?= signoff/power_sources.toml
power_sources: $(PNR_DIR)/final.def
	$(PYTHON) scripts/power_sources.py $< --output $(POWER_SOURCES)

# Router M1 over the cells' contact cuts, and a one-cell case with the M1 jog that must fail
.PHONY: check_pin_cuts check_pin_cuts_bad
check_pin_cuts: $(PNR_DIR)/final.def
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/pin_cut_cover.py --def $(PNR_DIR)/final.def > $(CHECKS_DIR)/pin_cuts.log 2>&1; \
	  status=$$?; grep -v "^Warning: DEF UNITS" $(CHECKS_DIR)/pin_cuts.log; exit $$status

check_pin_cuts_bad:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/pin_cut_cover.py --def tests/cases/pin_cuts_bad/bad.def > $(CHECKS_DIR)/pin_cuts_bad.log 2>&1; \
	  status=$$?; grep -v "^Warning: DEF UNITS" $(CHECKS_DIR)/pin_cuts_bad.log; \
	  if [ $$status -eq 0 ]; then echo "check_pin_cuts_bad: the M1 jog passed"; exit 1; fi
	@grep -q "^pin_cut_cover: FAIL 1 cuts" $(CHECKS_DIR)/pin_cuts_bad.log
	@echo "check_pin_cuts_bad: PASS, the check failed on the M1 jog across the pin stub"

# Hold at each end as the flow's final report and sign-off's timing see it, in both modes at TT and FF
SIGNOFF_TIMING ?= build/signoff/imc/timing
.PHONY: correlate_hold correlate_hold_bad
correlate_hold:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; for mode in func shift; do for corner in tt ff; do \
	  upper=$$(echo $$corner | tr a-z A-Z); \
	  $(PYTHON) scripts/correlate_hold.py --label "$$mode $$upper" \
	    --flow $(REPORT_DIR)/final_$${mode}_hold_ends_$$corner.rpt --signoff $(SIGNOFF_TIMING)/$$mode/$$upper/sta.tsv \
	    || failed=$$((failed + 1)); \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "correlate_hold: FAIL in $$failed mode and corner pairs"; exit 1; fi

correlate_hold_bad:
	@! $(PYTHON) scripts/correlate_hold.py --label bad --flow tests/cases/correlate_bad/flow_hold_ends.rpt \
	  --signoff tests/cases/correlate_bad/signoff_sta.tsv \
	  || { echo "correlate_hold_bad: a 3.3 ps gap passed"; exit 1; }
	@echo "correlate_hold_bad: PASS, the 3.3 ps gap on dfe_rst_n failed the comparison"
