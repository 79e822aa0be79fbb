# Layout tools and the rule that runs one layout stage

PNR ?= laypnr
PICTURE_TOOL ?= openroad
SPEF_TOOL ?= openroad
HOLD_TOOL ?= openroad
GDS_TOOL ?= klayout

# Run flow/STAGE.tcl into $(PNR_DIR)/logs/STAGE.log; constraint lines that match nothing fail the stage
define pnr_run
	@mkdir -p $(PNR_DIR)/logs $(REPORT_DIR)
	@echo "layout: $(1)"
	@PNR_DIR=$(PNR_DIR) NETLIST=$(NETLIST) SDC=$(SDC) THREADS=$(THREADS) REPORT_DIR=$(REPORT_DIR) PNR_SETTINGS=$(PNR_SETTINGS) \
		$(PNR) -threads $(THREADS) -no_splash -exit flow/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1 \
		|| { grep -E "ERROR|Error" $(PNR_DIR)/logs/$(1).log | head -20; tail -5 $(PNR_DIR)/logs/$(1).log; exit 1; }
	@! grep -E "^\[WARNING STA-[0-9]+\].*(not found|matches nothing|no match)" $(PNR_DIR)/logs/$(1).log \
		|| { echo "layout: $(1): a constraint names nothing"; exit 1; }
endef

# Write the hold ends of the final layout in one mode at one corner, in a session with only that corner's views:
# $(1) mode, $(2) corner (ss, tt or ff), $(3) SDC
# They are timed in openroad, as sign-off times them. laypnr loads the driver of each SRAM clock pin (25 fF behind
# about 90 ohms of vias and wire) with 8% less effective capacitance than OpenSTA, which read every SRAM input up to
# 1.07 ps better than sign-off at FF, and its small differences elsewhere moved the port budgets' reference register,
# which read input ports 1.6 ps better at TT (layout runs 59, 61 and 62).
define hold_ends_run
	@mkdir -p $(PNR_DIR)/logs $(REPORT_DIR)
	@echo "layout: hold ends, $(1) mode at $(2)"
	@PNR_DIR=$(PNR_DIR) REPORT_DIR=$(REPORT_DIR) HOLD_MODE=$(1) HOLD_CORNER=$(2) SDC=$(3) THREADS=$(THREADS) \
		PNR_SETTINGS=$(PNR_SETTINGS) $(HOLD_TOOL) -threads $(THREADS) -no_splash -exit flow/hold_ends.tcl \
		> $(PNR_DIR)/logs/hold_ends_$(1)_$(2).log 2>&1 \
		|| { grep -E "ERROR|Error" $(PNR_DIR)/logs/hold_ends_$(1)_$(2).log | head -20; tail -5 $(PNR_DIR)/logs/hold_ends_$(1)_$(2).log; exit 1; }
	@! grep -E "^\[WARNING STA-[0-9]+\].*(not found|matches nothing|no match)" $(PNR_DIR)/logs/hold_ends_$(1)_$(2).log \
		|| { echo "layout: hold ends $(1) $(2): a constraint names nothing"; exit 1; }
endef

# Draw the placed DEF
define picture_run
	@mkdir -p $(dir $(2))
	PNR_DIR=$(PNR_DIR) PICTURE=$(2) DEF=$(1) PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
		$(PICTURE_TOOL) -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/logs/picture.log; exit 1; }
endef

# Draw the routed DEF with its wires
define route_picture_run
	@mkdir -p $(dir $(2))
	PNR_DIR=$(PNR_DIR) PICTURE=$(2) DEF=$(1) PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
		$(PICTURE_TOOL) -threads $(THREADS) -no_splash -exit flow/picture_route.tcl > $(PNR_DIR)/logs/final_picture.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/logs/final_picture.log; exit 1; }
endef

# Merge the cells' GDS into the final DEF
define gds_run
	@mkdir -p $(PNR_DIR)/logs
	@echo "layout: gds"
	@DEF=$(1) GDS=$(2) $(GDS_TOOL) -zz -r flow/gds.py > $(PNR_DIR)/logs/gds.log 2>&1 \
		|| { grep -E "ERROR|Error" $(PNR_DIR)/logs/gds.log | head -20; tail -5 $(PNR_DIR)/logs/gds.log; rm -f $(2); exit 1; }
endef

# Write the timing model of one mode and corner from a routed database, in a session with only that corner's views:
# $(1) mode, $(2) corner, $(3) database, $(4) SPEF, $(5) SDC, $(6) folder, $(7) 1 to write the abstract too
define views_run
	@mkdir -p $(6)/logs/$(1)_$(2)
	@echo "views: $(1) mode at $(2) from $(3)"
	@PNR_DIR=$(6)/logs/$(1)_$(2) VIEW_OUT=$(6) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_DB=$(3) VIEW_SPEF=$(4) SDC=$(5) \
		VIEW_LEF_WRITE=$(7) THREADS=$(THREADS) \
		$(PNR) -threads $(THREADS) -no_splash -exit flow/views.tcl > $(6)/logs/views_$(1)_$(2).log 2>&1 \
		|| { grep -E "ERROR|Error" $(6)/logs/views_$(1)_$(2).log | head -20; tail -5 $(6)/logs/views_$(1)_$(2).log; exit 1; }
	@! grep -E "^\[WARNING STA-[0-9]+\].*(not found|matches nothing|no match)" $(6)/logs/views_$(1)_$(2).log \
		|| { echo "views: $(1) $(2): a constraint names nothing"; exit 1; }
	@grep "^views: " $(6)/logs/views_$(1)_$(2).log
endef

# Time every port of the routed block at one corner into a table: $(1) mode, $(2) corner, $(3) database, $(4) SPEF,
# $(5) SDC, $(6) table
define ports_run
	@mkdir -p $(dir $(6))logs/$(1)_$(2)
	@echo "ports: $(1) mode at $(2) from $(3)"
	@PNR_DIR=$(dir $(6))logs/$(1)_$(2) PORT_MODE=$(1) PORT_CORNER=$(2) PORT_DB=$(3) PORT_SPEF=$(4) SDC=$(5) PORT_TABLE=$(6) \
		THREADS=$(THREADS) $(PNR) -threads $(THREADS) -no_splash -exit scripts/port_timing.tcl > $(dir $(6))logs/ports_$(1)_$(2).log 2>&1 \
		|| { grep -E "ERROR|Error" $(dir $(6))logs/ports_$(1)_$(2).log | head -20; tail -5 $(dir $(6))logs/ports_$(1)_$(2).log; rm -f $(6); exit 1; }
	@! grep -E "^\[WARNING STA-[0-9]+\].*(not found|matches nothing|no match)" $(dir $(6))logs/ports_$(1)_$(2).log \
		|| { echo "ports: $(1) $(2): a constraint names nothing"; rm -f $(6); exit 1; }
	@grep "^ports: " $(dir $(6))logs/ports_$(1)_$(2).log
endef

# Extract the routed DEF into one SPEF with OpenROAD's extractor, which sign-off uses too: $(1) DEF, $(2) SPEF
# The router's own extraction reads 11% more net capacitance (47.9 against 43.0 pF on layout run 16), which put the
# models' hold and clock-to-output arcs 4 to 18 ps off sign-off's timing.
define spef_run
	@mkdir -p $(dir $(2))logs
	@echo "views: parasitics of $(1)"
	@DEF=$(1) SPEF=$(2) THREADS=$(THREADS) $(SPEF_TOOL) -threads $(THREADS) -no_splash -exit flow/extract.tcl \
		> $(dir $(2))logs/extract.log 2>&1 \
		|| { grep -E "ERROR|Error" $(dir $(2))logs/extract.log | head -20; tail -5 $(dir $(2))logs/extract.log; rm -f $(2); exit 1; }
	@grep -q "^extract: wrote" $(dir $(2))logs/extract.log || { tail -5 $(dir $(2))logs/extract.log; rm -f $(2); exit 1; }
	@grep -E "RCX-0045|^extract: " $(dir $(2))logs/extract.log
endef

# Write the setup ends of a routed layout at SS below a slack bound, with the cells on the failing paths:
# $(1) layout folder, $(2) output folder, $(3) SDC, $(4) slack bound in ps
define ends_run
	@mkdir -p $(2)/logs
	@echo "ends: setup ends of $(1) at SS under $(3)"
	@PNR_DIR=$(2)/logs ENDS_CORNER=SS ENDS_DB=$(1)/final.odb ENDS_SPEF=$(1)/final.spef ENDS_TABLE=$(2)/ends_SS.tsv \
		ENDS_CELLS=$(2)/failing_cells_SS.tsv ENDS_SLACK_MAX=$(4) SDC=$(3) THREADS=$(THREADS) \
		$(PNR) -threads $(THREADS) -no_splash -exit flow/grade_ends.tcl > $(2)/logs/ends_SS.log 2>&1 \
		|| { grep -E "ERROR|Error" $(2)/logs/ends_SS.log | head -20; tail -5 $(2)/logs/ends_SS.log; exit 1; }
	@! grep -E "^\[WARNING STA-[0-9]+\].*(not found|matches nothing|no match)" $(2)/logs/ends_SS.log \
		|| { echo "ends: a constraint names nothing"; exit 1; }
	@grep "^ends: " $(2)/logs/ends_SS.log
endef
