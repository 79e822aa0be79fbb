# Markeb-IMC build

THREADS ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff

PNR_DIR ?= build/pnr
REPORT_DIR ?= $(PNR_DIR)/reports
NETLIST ?= build/synth/imc.v
SDC ?= constraints/func.sdc
PNR_SETTINGS ?=
PICTURE ?= $(PNR_DIR)/3_place.png
ROUTE_PICTURE ?= $(PNR_DIR)/final.png
PICTURE_RESOLUTION ?= 0.25

include $(wildcard tools/*.mk)
include $(wildcard scripts/*.mk)
include $(wildcard eco/*.mk)
include $(wildcard grade/*.mk)
include $(wildcard slot2/*.mk)
include $(wildcard lp1/*.mk)

.PHONY: floorplan scan_swap pdn place timing cts route eco finish gds final_picture picture views check_views_bad compare_ports_bad check_floorplan check_floorplan_test \
	check_floorplan_final flow_fail_test signoff signoff_run signoff_record ci ci_layout clean FORCE

# Write the hash of the named files and values, touching the stamp only when it changes
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A layout run with settings of its own (PNR_SETTINGS) redoes every stage when they change
COMMON := flow/common.tcl flow/settings.tcl $(PNR_SETTINGS)

# A layout folder outside build/ is a finished run: make reads its results and never rebuilds or writes there.
# Give PNR_READ_ONLY=1 for a saved copy of a run inside build/.
PNR_READ_ONLY ?= $(if $(filter $(abspath build)/%,$(abspath $(PNR_DIR))),,1)

ifeq ($(PNR_READ_ONLY),)
# Stages
floorplan: $(PNR_DIR)/1_floorplan.odb
scan_swap: $(PNR_DIR)/1_scan_swap.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb
timing: $(REPORT_DIR)/summary.rpt

$(PNR_DIR)/floorplan.hash: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(SDC) $(COMMON) flow/floorplan.tcl $(PNR_SETTINGS),$(NETLIST) $(SDC) $(PNR_SETTINGS))
$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/floorplan.hash
	$(call pnr_run,floorplan)

$(PNR_DIR)/scan_swap.hash: $(PNR_DIR)/1_floorplan.odb FORCE
	$(call stamp,$< $(SDC) $(COMMON) flow/scan_swap.tcl)
$(PNR_DIR)/1_scan_swap.odb: $(PNR_DIR)/scan_swap.hash
	$(call pnr_run,scan_swap)

$(PNR_DIR)/pdn.hash: $(PNR_DIR)/1_scan_swap.odb FORCE
	$(call stamp,$< $(SDC) $(COMMON) flow/pdn.tcl)
$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/pdn.hash
	$(call pnr_run,pdn)

$(PNR_DIR)/place.hash: $(PNR_DIR)/2_pdn.odb FORCE
	$(call stamp,$< $(SDC) $(COMMON) flow/place.tcl flow/scan_stitch.tcl flow/pins.cfg)
$(PNR_DIR)/3_place.odb: $(PNR_DIR)/place.hash
	$(call pnr_run,place)
$(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v: $(PNR_DIR)/3_place.odb

$(PNR_DIR)/timing.hash: $(PNR_DIR)/3_place.odb FORCE
	$(call stamp,$< $(SDC) $(COMMON) flow/timing.tcl)
$(REPORT_DIR)/summary.rpt: $(PNR_DIR)/timing.hash
	$(call pnr_run,timing)

# Clock tree, routing, the routed repair, fill and GDS
HOLD_ENDS := $(foreach mode,func shift,$(foreach corner,ss tt ff,$(REPORT_DIR)/final_$(mode)_hold_ends_$(corner).rpt))
FINAL_TIMING := $(REPORT_DIR)/final_func_timing.rpt $(REPORT_DIR)/final_shift_timing.rpt hold_ends
cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_route.odb
eco: $(PNR_DIR)/5_shift.odb
finish: $(PNR_DIR)/final.odb $(FINAL_TIMING)
gds: $(PNR_DIR)/final.gds $(FINAL_TIMING)

CLOCK_FLOW := flow/corners.tcl flow/clock_report.tcl flow/routing.tcl

$(PNR_DIR)/cts.hash: $(PNR_DIR)/3_place.odb FORCE
	$(call stamp,$< $(SDC) $(COMMON) $(CLOCK_FLOW) flow/cts.tcl)
$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/cts.hash
	$(call pnr_run,cts)
$(PNR_DIR)/4_cts.def: $(PNR_DIR)/4_cts.odb

$(PNR_DIR)/route.hash: $(PNR_DIR)/4_cts.odb FORCE
	$(call stamp,$< $(SDC) $(COMMON) $(CLOCK_FLOW) flow/route.tcl)
$(PNR_DIR)/5_route.odb: $(PNR_DIR)/route.hash
	$(call pnr_run,route)
$(PNR_DIR)/5_route.def: $(PNR_DIR)/5_route.odb

# Routed timing reads the parasitics that OpenROAD extracts from each routed DEF
$(PNR_DIR)/%.spef: $(PNR_DIR)/%.def flow/extract.tcl flow/settings.tcl
	$(call spef_run,$<,$@)

$(PNR_DIR)/eco.hash: $(PNR_DIR)/5_route.odb $(PNR_DIR)/5_route.spef FORCE
	$(call stamp,$(PNR_DIR)/5_route.odb $(PNR_DIR)/5_route.spef $(SDC) $(COMMON) $(CLOCK_FLOW) flow/eco.tcl)
$(PNR_DIR)/5_eco.odb: $(PNR_DIR)/eco.hash
	$(call pnr_run,eco)
$(PNR_DIR)/5_eco.def: $(PNR_DIR)/5_eco.odb

$(PNR_DIR)/eco_shift.hash: $(PNR_DIR)/5_eco.odb $(PNR_DIR)/5_eco.spef FORCE
	$(call stamp,$(PNR_DIR)/5_eco.odb $(PNR_DIR)/5_eco.spef $(SDC) constraints/shift.sdc $(COMMON) $(CLOCK_FLOW) flow/eco_shift.tcl)
$(PNR_DIR)/5_shift.odb: $(PNR_DIR)/eco_shift.hash
	$(call pnr_run,eco_shift)

$(PNR_DIR)/finish.hash: $(PNR_DIR)/5_shift.odb FORCE
	$(call stamp,$< $(SDC) $(COMMON) $(CLOCK_FLOW) flow/finish.tcl)
$(PNR_DIR)/final.odb: $(PNR_DIR)/finish.hash
	$(call pnr_run,finish)
$(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/final.odb

# Final timing in both modes on the final SPEF
$(PNR_DIR)/report.hash: $(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.spef FORCE
	$(call stamp,$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.spef $(SDC) constraints/shift.sdc $(COMMON) $(CLOCK_FLOW) \
		flow/report.tcl flow/report_shift.tcl flow/hold_ends.tcl flow/one_corner.tcl)
$(REPORT_DIR)/final_func_timing.rpt: $(PNR_DIR)/report.hash
	$(call pnr_run,report)
$(REPORT_DIR)/final_shift_timing.rpt: $(PNR_DIR)/report.hash
	$(call pnr_run,report_shift)

# Hold at every end, one corner to a session as sign-off times it
# The six sessions are independent and take a minute or two each in the open timer, so they run three at a time
# with the threads shared out among them.
HOLD_JOBS := 3
HOLD_THREADS = $(shell echo $$(( $(THREADS) > $(HOLD_JOBS) ? $(THREADS) / $(HOLD_JOBS) : 1 )))
.PHONY: hold_ends
hold_ends: $(PNR_DIR)/report.hash
	@$(MAKE) --no-print-directory -j$(HOLD_JOBS) $(HOLD_ENDS) THREADS=$(HOLD_THREADS)
$(REPORT_DIR)/final_func_hold_ends_%.rpt: $(PNR_DIR)/report.hash
	$(call hold_ends_run,func,$*,$(SDC))
$(REPORT_DIR)/final_shift_hold_ends_%.rpt: $(PNR_DIR)/report.hash
	$(call hold_ends_run,shift,$*,constraints/shift.sdc)

$(PNR_DIR)/gds.hash: $(PNR_DIR)/final.def FORCE
	$(call stamp,$< flow/gds.py)
$(PNR_DIR)/final.gds: $(PNR_DIR)/gds.hash
	$(call gds_run,$(PNR_DIR)/final.def,$@)

final_picture: $(ROUTE_PICTURE)
$(PNR_DIR)/final_picture.hash: $(PNR_DIR)/final.def FORCE
	$(call stamp,$< flow/picture_route.tcl,$(PICTURE_RESOLUTION))
$(ROUTE_PICTURE): $(PNR_DIR)/final_picture.hash
	$(call route_picture_run,$(PNR_DIR)/final.def,$@)

picture: $(PICTURE)
$(PNR_DIR)/picture.hash: $(PNR_DIR)/3_place.def FORCE
	$(call stamp,$< flow/picture.tcl,$(PICTURE_RESOLUTION))
$(PICTURE): $(PNR_DIR)/picture.hash
	$(call picture_run,$(PNR_DIR)/3_place.def,$@)
endif

# Hand-off views of the routed block
# The hand-off design is release 1.2, whose layout rules are in eco/; VIEWS_PNR=build/pnr gives release 1.1's views.
VIEWS_PNR ?= $(ECO1_PNR)
VIEWS_DIR ?= build/views
VIEWS_DB ?= $(VIEWS_PNR)/final.odb
VIEWS_FUNC_SDC ?= constraints/func.sdc
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
VIEW_PAIRS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_LIBS := $(foreach pair,$(VIEW_PAIRS),$(VIEWS_DIR)/imc_$(pair).lib)
VIEW_FILES := $(addprefix $(VIEWS_DIR)/,imc.lef imc.spef imc.v imc.gds imc.odb imc.def imc_outline.json func.sdc shift.sdc) \
	$(VIEW_LIBS)
VIEW_COMPARISONS := $(foreach pair,$(VIEW_PAIRS),$(VIEWS_DIR)/ports/compare_$(pair).tsv)
VIEW_FLOW := $(COMMON) flow/one_corner.tcl flow/views.tcl
PORT_FLOW := $(COMMON) flow/one_corner.tcl scripts/port_timing.tcl
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
VIEW_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46,$(PLATFORM_LEF)/$(macro).lef)
CHECK_VIEWS = $(PYTHON) scripts/check_views.py --def $(VIEWS_PNR)/final.def --gds $(VIEWS_PNR)/final.gds --netlist $(VIEWS_PNR)/final.v \
	--database $(VIEWS_DB) --platform $(FLOW_HOME)/platforms/asap7 --func-sdc $(VIEWS_FUNC_SDC)

views: $(VIEW_FILES) $(VIEW_COMPARISONS)
	$(PYTHON) scripts/compare_ports.py --summary $(VIEW_COMPARISONS) > $(VIEWS_DIR)/ports/summary.txt
	@cat $(VIEWS_DIR)/ports/summary.txt
	$(PYTHON) scripts/port_budgets.py --ports $(VIEWS_DIR)/ports --out $(VIEWS_DIR)/ports/budgets.rst
	$(CHECK_VIEWS) --views $(VIEWS_DIR)

# The timing models leave out the input driver: write_timing_model would count its delay into every arc
define no_driver
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@! grep -n 'set_driving_cell' $@ || { echo "views: $@ still sets a driving cell"; rm -f $@; exit 1; }
endef
$(VIEWS_DIR)/func_no_driver.sdc: $(VIEWS_FUNC_SDC)
	$(no_driver)
$(VIEWS_DIR)/shift_no_driver.sdc: constraints/shift.sdc
	$(no_driver)

# One SPEF from sign-off's extractor serves every corner's models and port tables
$(VIEWS_DIR)/imc.spef: $(VIEWS_PNR)/final.def flow/extract.tcl flow/settings.tcl
	$(call spef_run,$<,$@)

# One session for each mode and corner; the functional one at SS writes the abstract too.
# The path-delay budgets then go into the model's setup arcs.
define view_rules
$(VIEWS_DIR)/imc_$(1)_$(2).raw.lib $(VIEWS_DIR)/imc_$(1)_$(2).budgets $(if $(3),$(VIEWS_DIR)/imc_abstract.lef) &: \
		$(VIEWS_DB) $(VIEWS_DIR)/imc.spef $(VIEWS_DIR)/$(1)_no_driver.sdc $(VIEW_FLOW)
	$$(call views_run,$(1),$(2),$(VIEWS_DB),$(VIEWS_DIR)/imc.spef,$(VIEWS_DIR)/$(1)_no_driver.sdc,$(VIEWS_DIR),$(if $(3),1,0))

$(VIEWS_DIR)/imc_$(1)_$(2).lib: $(VIEWS_DIR)/imc_$(1)_$(2).raw.lib $(VIEWS_DIR)/imc_$(1)_$(2).budgets scripts/budget_arcs.py scripts/liberty.py
	$(PYTHON) scripts/budget_arcs.py --budgets $(VIEWS_DIR)/imc_$(1)_$(2).budgets $$< $$@

$(VIEWS_DIR)/ports/block_$(1)_$(2).tsv: $(VIEWS_DB) $(VIEWS_DIR)/imc.spef $(VIEWS_DIR)/$(1)_no_driver.sdc $(PORT_FLOW)
	$$(call ports_run,$(1),$(2),$(VIEWS_DB),$(VIEWS_DIR)/imc.spef,$(VIEWS_DIR)/$(1)_no_driver.sdc,$$@)

# A model more than 3 ps off the block's own timing fails the views
$(VIEWS_DIR)/ports/compare_$(1)_$(2).tsv: $(VIEWS_DIR)/imc_$(1)_$(2).lib $(VIEWS_DIR)/ports/block_$(1)_$(2).tsv \
		scripts/compare_ports.py scripts/liberty.py
	$(PYTHON) scripts/compare_ports.py --model $$< --block $(VIEWS_DIR)/ports/block_$(1)_$(2).tsv \
		--sdc $(VIEWS_DIR)/$(1)_no_driver.sdc --limit 3 --out $$@ || { rm -f $$@; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call view_rules,$(mode),$(corner),$(filter func_SS,$(mode)_$(corner))))))

$(VIEWS_DIR)/imc.lef: $(VIEWS_DIR)/imc_abstract.lef $(VIEWS_PNR)/final.def scripts/open_notch.py
	$(PYTHON) scripts/open_notch.py --def $(VIEWS_PNR)/final.def $< $@

# The L shape, which the abstract cannot carry
$(VIEWS_DIR)/imc_outline.json: $(VIEWS_PNR)/final.def $(VIEWS_PNR)/final.gds scripts/outline_view.py
	$(PYTHON) scripts/outline_view.py --def $(VIEWS_PNR)/final.def --gds $(VIEWS_PNR)/final.gds \
		--layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(addprefix --lef ,$(VIEW_LEFS)) --output $@

# Copy the netlist, GDS, routed database, its DEF and the constraints
define view_copy
	@mkdir -p $(@D)
	cp $< $@
	@echo "views: wrote $@ ($$(stat -c %s $@) bytes)"
endef

$(VIEWS_DIR)/imc.v: $(VIEWS_PNR)/final.v
	$(view_copy)
$(VIEWS_DIR)/imc.gds: $(VIEWS_PNR)/final.gds
	$(view_copy)
$(VIEWS_DIR)/imc.odb: $(VIEWS_DB)
	$(view_copy)
$(VIEWS_DIR)/imc.def: $(VIEWS_PNR)/final.def
	$(view_copy)
$(VIEWS_DIR)/func.sdc: $(VIEWS_FUNC_SDC)
	$(view_copy)
$(VIEWS_DIR)/shift.sdc: constraints/shift.sdc
	$(view_copy)

# An outline view whose notch starts at the halo's corner, not the die's, must fail the view check on the outline alone.
# The other views are the good ones.
VIEWS_BAD_DIR := build/views-bad
check_views_bad: $(VIEW_FILES)
	@rm -rf $(VIEWS_BAD_DIR)
	@mkdir -p $(VIEWS_BAD_DIR)
	@for file in $(filter-out imc_outline.json,$(notdir $(VIEW_FILES))); do ln -s $(abspath $(VIEWS_DIR))/$$file $(VIEWS_BAD_DIR)/$$file; done
	@cp tests/cases/views_bad/imc_outline.json $(VIEWS_BAD_DIR)/
	$(CHECK_VIEWS) --views $(VIEWS_BAD_DIR) --expect-fail outline > $(VIEWS_BAD_DIR)/check.log 2>&1; \
		status=$$?; grep -E "FAIL|^check_views" $(VIEWS_BAD_DIR)/check.log; exit $$status
	@grep -q "FAIL  outline: notch corners" $(VIEWS_BAD_DIR)/check.log \
		|| { echo "check_views_bad: the notch corners were not the failure"; exit 1; }
	@echo "check_views_bad: PASS, the check failed on the moved notch and on nothing else"

# The functional SS model as written, before its budget arcs, must fail the comparison on its six path-delay arcs alone
compare_ports_bad: $(VIEWS_DIR)/imc_func_SS.raw.lib $(VIEWS_DIR)/ports/block_func_SS.tsv $(VIEWS_DIR)/func_no_driver.sdc
	@mkdir -p $(VIEWS_BAD_DIR)
	@! $(PYTHON) scripts/compare_ports.py --model $< --block $(VIEWS_DIR)/ports/block_func_SS.tsv \
		--sdc $(VIEWS_DIR)/func_no_driver.sdc --limit 3 --out $(VIEWS_BAD_DIR)/compare_raw.tsv > $(VIEWS_BAD_DIR)/compare_raw.log 2>&1 \
		|| { cat $(VIEWS_BAD_DIR)/compare_raw.log; echo "compare_ports_bad: the model without budgets passed"; exit 1; }
	@grep -E "FAIL" $(VIEWS_BAD_DIR)/compare_raw.log
	@test "$$(grep -c '^  FAIL .* setup (.*): model' $(VIEWS_BAD_DIR)/compare_raw.log)" = 6 \
		&& grep -q "^compare_ports: FAIL (6 of" $(VIEWS_BAD_DIR)/compare_raw.log \
		|| { echo "compare_ports_bad: the comparison failed on other figures than the six path-delay arcs"; exit 1; }
	@echo "compare_ports_bad: PASS, the comparison failed on the six path-delay arcs and on nothing else"

# Floorplan and scan checks on the placed design, and a case that must fail
check_floorplan: $(PNR_DIR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/3_place.def --settings flow/settings.tcl $(PNR_SETTINGS) \
		--pins flow/pins.cfg --netlist $(PNR_DIR)/3_place.v

# The second case is the placed design less the summing network's cells, which must fail on utilization alone.
# The third is release 1.0's placed design on its larger outline, which must fail on the outline and utilization
# recorded for release 1.1, its successor on that slot. A derivative's own start figure can lie closer to release
# 1.0's: release 1.5's recorded start of 52.52% is 0.42 points above it, inside the window.
check_floorplan_test: $(PNR_DIR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --expect-fail outline,utilization,notch,corner,pins,macros,layers,scan \
		--def tests/cases/floorplan_bad/bad.def --settings tests/cases/floorplan_bad/settings.tcl --pins flow/pins.cfg \
		--netlist tests/cases/floorplan_bad/bad.v
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) tests/cases/utilization_bad/remove_cells.py --prefix u_summing. $< $(CHECKS_DIR)/utilization_bad.def
	$(PYTHON) scripts/check_floorplan.py --expect-fail utilization --def $(CHECKS_DIR)/utilization_bad.def \
		--settings flow/settings.tcl $(PNR_SETTINGS) --pins flow/pins.cfg --netlist $(PNR_DIR)/3_place.v
	$(PYTHON) scripts/check_floorplan.py --expect-fail outline,utilization --def tests/cases/outline_bad/place_1_0.def.gz \
		--settings flow/settings.tcl --pins flow/pins.cfg --netlist $(PNR_DIR)/3_place.v

# The final DEF has no density limit at the inner corner: the finish stage drops it once placement is done.
# Any other failure, or no verdict, fails the target.
check_floorplan_final: $(PNR_DIR)/final.def
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/check_floorplan.py --stage final --def $(PNR_DIR)/final.def --settings flow/settings.tcl $(PNR_SETTINGS) \
		--pins flow/pins.cfg --netlist $(PNR_DIR)/final.v > $(CHECKS_DIR)/floorplan_final.log 2>&1; \
		status=$$?; cat $(CHECKS_DIR)/floorplan_final.log; verdict="$$(tail -n 1 $(CHECKS_DIR)/floorplan_final.log)"; \
		if [ $$status -eq 0 ] || [ "$$verdict" = "check_floorplan: FAIL (1 checks: ['corner'])" ]; then \
		  echo "check_floorplan_final: PASS, the inner corner's density limit is left out on the final DEF"; \
		else echo "check_floorplan_final: FAIL"; exit 1; fi

# The floorplan stage must stop on a macro in the notch and on a constraint that names nothing
# The macro case reads the configuration's own settings with the bad macro place after them.
FAIL_DIR := build/pnr-fail
flow_fail_test: $(NETLIST)
	@mkdir -p $(FAIL_DIR)
	@cat $(PNR_SETTINGS) tests/cases/flow_bad/macro_in_notch.tcl > $(FAIL_DIR)/macro_in_notch.tcl
	@! $(MAKE) --no-print-directory floorplan PNR_DIR=$(FAIL_DIR)/macro PNR_SETTINGS=$(FAIL_DIR)/macro_in_notch.tcl \
		|| { echo "flow_fail_test: a macro in the notch was not caught"; exit 1; }
	@grep -q "reaches into the notch" $(FAIL_DIR)/macro/logs/floorplan.log
	@cat $(SDC) tests/cases/flow_bad/unmatched.sdc > $(FAIL_DIR)/unmatched.sdc
	@! $(MAKE) --no-print-directory floorplan PNR_DIR=$(FAIL_DIR)/sdc SDC=$(FAIL_DIR)/unmatched.sdc \
		|| { echo "flow_fail_test: a constraint that names nothing was not caught"; exit 1; }
	@grep -q "STA-0366" $(FAIL_DIR)/sdc/logs/floorplan.log
	@echo "flow_fail_test: PASS, both bad cases stopped the floorplan"

# Continuous integration
# Sign-off's early run prints FAIL lines for failed checks; any of them fails the target.
EARLY_LOG := build/signoff-early.log
ci:
	$(MAKE) bench BENCH_THREADS=$(THREADS)
	$(SIGNOFF) run signoff/imc.toml -j $(THREADS) --only lock,design,bench --out build/signoff-ci
	$(MAKE) eco1_bench THREADS=$(THREADS)
	$(SIGNOFF) run signoff/imc_eco1.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff-ci-eco1
	$(MAKE) g1_bench THREADS=$(THREADS)
	$(SIGNOFF) run signoff/imc_1g1.toml -j $(THREADS) --only lock,design,bench --out build/signoff-ci-1g1
	$(SIGNOFF) run signoff/imc_slot2.toml -j $(THREADS) --only lock,design --out build/signoff-ci-s2
	$(MAKE) lp1_bench THREADS=$(THREADS)
	$(MAKE) lp1_gate_shares_bad lp1_gates_bad ring_bench_unmended swap_bench_unmended THREADS=$(THREADS)
	$(SIGNOFF) run signoff/imc_lp1.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff-ci-lp1
	$(MAKE) ci_layout

# The layout steps run on release 1.5, the release that ships with the most of its own: its synthesis, placement,
# the placed netlist's equivalence with its RTL and sign-off's early run, then the floorplan checks and their failing cases.
LP1_EARLY := signoff/imc_lp1.toml -j $(THREADS) --early $(LP1_PNR)/3_place.def --out build/signoff-early
ci_layout:
	$(MAKE) lp1_synth THREADS=$(THREADS)
	$(MAKE) timing $(LP1_LAYOUT) THREADS=$(THREADS)
	$(MAKE) equiv EQUIV_NETLIST=$(LP1_PNR)/3_place.v EQUIV_SCAN=1 SYNTH_DIR=$(LP1_SYNTH_DIR) RTL_FILES="$(LP1_RTL)" \
		SYNTH_THREADS=$(THREADS)
	$(SIGNOFF) run $(LP1_EARLY) > $(EARLY_LOG) 2>&1 || { cat $(EARLY_LOG); exit 1; }
	@cat $(EARLY_LOG)
	@! grep -qE "^(FAIL|ERROR)" $(EARLY_LOG)
	$(MAKE) check_floorplan $(LP1_LAYOUT)
	$(MAKE) check_floorplan_test $(LP1_LAYOUT) CHECKS_DIR=$(LP1_CHECKS)
	$(MAKE) flow_fail_test $(LP1_LAYOUT)
	$(MAKE) check_pin_cuts_bad CHECKS_DIR=$(LP1_CHECKS)
	$(MAKE) correlate_hold_bad

# The final DEFs of the recorded layout runs, by hash
.PHONY: check_final_defs
check_final_defs:
	sha256sum --check --strict runs/final_defs.sha256

# Whole sign-off: every result from synthesis to GDS, the views, the sign-off command and the project's own checks.
# Each step is name:target:step-it-needs; a step whose input step failed is not run and counts as failed.
STEP_DIR ?= build/signoff-steps
SIGNOFF_OUT ?= build/signoff/imc
# A release run adds --release: nothing may be open, and the figures must lie near runs/signoff.csv
SIGNOFF_FLAGS ?=
# Release 1.1 comes first, then release 1.2, the 1.1 GHz grade, the second slot's derivative and the
# power-recovered block, each laid out from its patched RTL; the hand-off views of release 1.1's slot at 1.0 GHz are
# release 1.2's and the power-recovered block's.
SIGNOFF_STEPS := synth:synth: layout:gds:synth eco1_layout:eco1_layout: g1_layout:g1_layout: s2_layout:s2_layout: \
	lp1_layout:lp1_layout: final_defs:check_final_defs: \
	views:views:eco1_layout views_bad:check_views_bad:views ports_bad:compare_ports_bad:views \
	g1_views:g1_views:g1_layout s2_views:s2_views:s2_layout lp1_views:lp1_views:lp1_layout signoff:signoff_run:layout \
	eco1_signoff:eco1_signoff_run:eco1_layout g1_signoff:g1_signoff_run:g1_layout s2_signoff:s2_signoff_run:s2_layout \
	lp1_signoff:lp1_signoff_run:lp1_layout \
	check_clocks:check_clocks:layout check_shares:check_shares:layout trunk_report:trunk_report:layout \
	check_scan:check_scan:layout check_floorplan:check_floorplan:layout \
	check_floorplan_final:check_floorplan_final:layout check_pin_cuts:check_pin_cuts:layout \
	correlate_hold:correlate_hold:layout eco1_checks:eco1_checks:eco1_layout g1_checks:g1_checks:g1_layout \
	s2_checks:s2_checks:s2_layout lp1_checks:lp1_checks:lp1_layout \
	eco1_bench:eco1_bench: ring_bench_unmended:ring_bench_unmended: swap_bench_unmended:swap_bench_unmended: g1_bench:g1_bench: lp1_bench:lp1_bench: \
	lp1_gate_shares_bad:lp1_gate_shares_bad:lp1_bench lp1_gates_bad:lp1_gates_bad: \
	bench_xcheck:bench-xcheck: eco1_xcheck:eco1_xcheck: lp1_xcheck:lp1_xcheck: lp1_formal:lp1_formal: \
	lp1_formal_bad:lp1_formal_bad: formal_mutants:formal-mutants: \
	eco1_formal:eco1_formal: eco1_formal_bounded:eco1_formal_bounded_jobs:
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

signoff:
	@if [ -n "$(DRY_RUN)" ]; then \
	  for entry in $(SIGNOFF_STEPS); do \
	    rest=$${entry#*:}; echo "signoff: step $${entry%%:*} (make $${rest%%:*})"; \
	    $(MAKE) --no-print-directory $${rest%%:*} THREADS=$(THREADS) SYNTH_THREADS=$(THREADS) || exit 1; \
	  done; exit 0; \
	fi; \
	rm -rf $(STEP_DIR); mkdir -p $(STEP_DIR); touch $(STEP_DIR)/passed; failed=0; \
	for entry in $(SIGNOFF_STEPS); do \
	  step=$${entry%%:*}; rest=$${entry#*:}; target=$${rest%%:*}; need=$${rest#*:}; \
	  log=$(STEP_DIR)/$$step.log; \
	  if [ -n "$$need" ] && ! grep -qx "$$need" $(STEP_DIR)/passed; then \
	    echo "not run: step $$need failed" > $$log; result="FAIL (not run, $$need failed)"; \
	  else \
	    echo "signoff: step $$step (make $$target) started $$(date +%H:%M:%S)"; \
	    if $(MAKE) --no-print-directory $$target THREADS=$(THREADS) SYNTH_THREADS=$(THREADS) > $$log 2>&1; \
	    then result=PASS; echo $$step >> $(STEP_DIR)/passed; else result=FAIL; fi; \
	  fi; \
	  [ "$$result" = PASS ] || failed=$$((failed + 1)); \
	  printf "%-22s %s  %s\n" $$step "$$result" $$log | tee -a $(STEP_DIR)/summary.txt; \
	done; \
	echo "signoff: summary"; cat $(STEP_DIR)/summary.txt; \
	if [ $$failed -ne 0 ]; then echo "signoff: $$failed step(s) failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Only a SIGNOFF PASS verdict passes; OPEN and PARTIAL exit 0 but leave something unsigned
signoff_run:
	@rm -f $(SIGNOFF_OUT)/report.json
	$(SIGNOFF) run signoff/imc.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT); status=$$?; \
		verdict="$$(grep -h -m 1 -o '"verdict": *"[A-Z]*"' $(SIGNOFF_OUT)/report.json 2>/dev/null)"; \
		echo "signoff_run: exit $$status, $${verdict:-no report.json in $(SIGNOFF_OUT)}"; \
		[ $$status -eq 0 ] && echo "$$verdict" | grep -q '"PASS"'

# Write this layout's figures to runs/signoff.csv, in a whole run of its own; commit the file before a release run
signoff_record:
	$(SIGNOFF) run signoff/imc.toml -j $(THREADS) --record --out build/signoff/imc-record

clean:
	@if [ -n "$(PNR_READ_ONLY)" ]; then echo "clean: $(PNR_DIR) lies outside build/ and is left alone"; exit 1; fi
	rm -rf $(PNR_DIR)

FORCE:
