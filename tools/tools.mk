# Synthesis and equivalence rules
#
# Names shared with the layout flow:
#   SYNTH_NETLIST   build/synth/imc.v          synthesized netlist (TAPS from the make variable, default 5)
#   SYNTH_REPORT    build/synth/cells.txt      cell count and area, by cell
#   SYNTH_TIMING    build/synth/timing.txt     worst setup slack per clock
#   SYNTH_SDC       constraints/func.sdc       constraints that synthesis reads
#   targets         synth, synth-trials, equiv, tools-check
#
# Tool versions and the step each tool runs are in tools/README.rst.

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PYTHON ?= python3
empty :=
space := $(empty) $(empty)
comma := ,

TAPS ?= 5
TAPS_TRIALS ?= 3 4 5
SYNTH_THREADS ?= 4
SYNTH_VT ?= RVT LVT

SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/imc.v
SYNTH_REPORT := $(SYNTH_DIR)/cells.txt
SYNTH_TIMING := $(SYNTH_DIR)/timing.txt
SYNTH_SDC ?= constraints/func.sdc
SYNTH_STAGES := $(SYNTH_DIR)/stages

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
PLATFORM_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,$(SYNTH_VT),$(addprefix $(PLATFORM_LIB_DIR)/asap7sc7p5t_, \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
MACRO_LIBS := $(addprefix $(PLATFORM_LIB_DIR)/,fakeregfile_128x64.lib fakeregfile_64x64.lib fakeram_32x46.lib)

.PHONY: synth synth-trials equiv tools-check

# Fail at once where a tool of the flow is missing, and print the versions in use
tools-check:
	@for tool in $(GATESYN) $(EQCHECK) laypnr poppy signoff openroad; do \
		command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done
	@$(GATESYN) --version; $(EQCHECK) --version; laypnr -version; poppy --version

synth: $(SYNTH_NETLIST)

# The synthesis draw, rewritten only when it changes, so that a folder built from another draw is rebuilt
SYNTH_SEED ?=
$(SYNTH_DIR)/seed: FORCE
	@mkdir -p $(@D)
	@echo "$(SYNTH_SEED)" > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SDC) design.json tools/synth.tcl tools/tools.mk $(SYNTH_DIR)/seed
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL files"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: TAPS=$(TAPS) into $(SYNTH_DIR)"
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_STAGES=$(SYNTH_STAGES) TAPS=$(TAPS) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SEED=$(SYNTH_SEED) \
		$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_TIMING)

# Each TAPS value goes to a folder of its own, and a summary table follows.
synth-trials:
	@for taps in $(TAPS_TRIALS); do \
		$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory synth TAPS=$$taps SYNTH_DIR=build/synth/taps$$taps || exit 1; \
	done
	$(PYTHON) tools/synth_summary.py $(foreach t,$(TAPS_TRIALS),build/synth/taps$(t)) > build/synth/trials.txt && cat build/synth/trials.txt

# Equivalence of a netlist with the RTL.
# The checker refuses inputs that lie in its working folder or behind a symbolic link, so it runs in the
# real build folder with its inputs one level below. For a netlist with scan (EQUIV_SCAN=1), scan_en is
# held at 0 and the scan outputs are taken off both designs. Each netlist has a folder of its own, so that
# the synthesized and the placed netlist can be checked side by side.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_SCAN ?= 0
EQUIV_WALL ?= 3600
EQUIV_DIR = $(realpath build)/equiv/$(basename $(notdir $(EQUIV_NETLIST)))
EQUIV_CLOCKS := core_clk, dfe_clk, ring_clk, scan_clk

equiv: $(EQUIV_NETLIST)
	@test -d "$(SYNTH_STAGES)" || { echo "equiv: no synthesis stages in $(SYNTH_STAGES)"; exit 1; }
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top imc -G TAPS=$(TAPS) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) \
		$(if $(filter 1,$(EQUIV_SCAN)),--remove-port scan_out) --threads $(SYNTH_THREADS) \
		--findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
		> $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	$(if $(filter 1,$(EQUIV_SCAN)), \
		$(PYTHON) tools/eqcheck/drop_port.py scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/imc.v, \
		cp $(EQUIV_NETLIST) $(EQUIV_DIR)/in/imc.v)
	cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/in/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(SS_LIBS) $(MACRO_LIBS)))|' \
		-e 's|@CLOCKS@|$(EQUIV_CLOCKS)|' -e 's|@WALL@|$(EQUIV_WALL)|' -e 's|@THREADS@|$(SYNTH_THREADS)|' \
		$(if $(filter 1,$(EQUIV_SCAN)),-e 's|@CONSTANTS@|{scan_en: 0}|',-e '/@CONSTANTS@/d') \
		tools/eqcheck/job.yaml > $(EQUIV_DIR)/job.yaml
	@echo "equiv: $(EQUIV_NETLIST) against the RTL (TAPS=$(TAPS))"
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
		tail -15 run.log; \
		if [ $$status -ne 0 ]; then echo "equiv: FAIL (exit $$status)"; exit 1; fi; \
		echo "equiv: PASS"

