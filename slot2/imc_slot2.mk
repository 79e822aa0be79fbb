# Release 1.2 on the second slot's outline

S2_DIR := build/s2
S2_PNR := $(S2_DIR)/pnr
S2_CHECKS := $(S2_DIR)/checks
S2_SETTINGS := flow/settings_slot2.tcl
S2_POWER_SOURCES := signoff/power_sources_slot2.toml
S2_SIGNOFF_OUT ?= build/signoff/imc_slot2

# The derivative's layout variables, passed to every layout and check rule
S2_LAYOUT := PNR_DIR=$(S2_PNR) NETLIST=$(ECO1_SYNTH) SDC=constraints/func.sdc PNR_SETTINGS=$(S2_SETTINGS)

.PHONY: s2_layout s2_place s2_units s2_views s2_checks s2_power_sources s2_signoff_run s2_signoff_record

# Lay out release 1.2's synthesis with release 1.1's stage scripts and the second slot's settings
s2_layout: eco1_synth
	$(MAKE) --no-print-directory gds final_picture $(S2_LAYOUT) THREADS=$(THREADS)

# Place only, for judging a run at placement
s2_place: eco1_synth
	$(MAKE) --no-print-directory timing picture $(S2_LAYOUT) THREADS=$(THREADS)

# Cell area of each unit in each leg, placed and final
s2_units: $(S2_PNR)/3_place.def
	@mkdir -p $(S2_CHECKS)
	$(PYTHON) scripts/unit_areas.py $(S2_PNR)/3_place.def --netlist $(S2_PNR)/3_place.v --out $(S2_CHECKS)/units_placed.txt
	@if [ -f $(S2_PNR)/final.def ]; then \
	  $(PYTHON) scripts/unit_areas.py $(S2_PNR)/final.def --netlist $(S2_PNR)/final.v --out $(S2_CHECKS)/units_final.txt; fi

# Bump feed points of the second slot's outline
s2_power_sources: $(S2_PNR)/final.def
	$(MAKE) --no-print-directory power_sources $(S2_LAYOUT) POWER_SOURCES=$(S2_POWER_SOURCES)

# The derivative's views, with its pin order and trunk report beside them
s2_views:
	$(MAKE) --no-print-directory views VIEWS_PNR=$(S2_PNR) VIEWS_DIR=$(S2_DIR)/views THREADS=$(THREADS)
	$(MAKE) --no-print-directory trunk_report $(S2_LAYOUT) CHECKS_DIR=$(S2_CHECKS) TRUNK_REPORT=$(S2_DIR)/views/trunk_report.rst \
	  THREADS=$(THREADS)
	cp flow/pins.cfg $(S2_DIR)/views/imc_pins.cfg
	@echo "s2_views: views, pin order and trunk report in $(S2_DIR)/views"

# The project's own checks on the derivative's database
s2_checks:
	@failed=0; for target in check_clocks check_shares trunk_report check_scan check_floorplan check_floorplan_final \
	  check_pin_cuts correlate_hold; do \
	  echo "s2: $$target"; \
	  $(MAKE) --no-print-directory $$target $(S2_LAYOUT) CHECKS_DIR=$(S2_CHECKS) \
	    SIGNOFF_TIMING=$(S2_SIGNOFF_OUT)/timing THREADS=$(THREADS) || { echo "s2: $$target FAIL"; failed=$$((failed + 1)); }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "s2_checks: $$failed check(s) failed"; exit 1; fi; echo "s2_checks: every check passed"

# Only a SIGNOFF PASS verdict passes
s2_signoff_run:
	@rm -f $(S2_SIGNOFF_OUT)/report.json
	$(SIGNOFF) run signoff/imc_slot2.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(S2_SIGNOFF_OUT); status=$$?; \
		verdict="$$(grep -h -m 1 -o '"verdict": *"[A-Z]*"' $(S2_SIGNOFF_OUT)/report.json 2>/dev/null)"; \
		echo "s2_signoff_run: exit $$status, $${verdict:-no report.json in $(S2_SIGNOFF_OUT)}"; \
		[ $$status -eq 0 ] && echo "$$verdict" | grep -q '"PASS"'

s2_signoff_record:
	$(SIGNOFF) run signoff/imc_slot2.toml -j $(THREADS) --record --out build/signoff/imc_slot2-record
