# Layout tools and the rule that runs one layout stage

PNR ?= laypnr
PICTURE_TOOL ?= openroad
GDS_TOOL ?= klayout
# The router's own extraction reads about 14% more wire capacitance than sign-off's OpenROAD extraction,
# which left routed hold 3 ps better than sign-off found it: routed timing reads OpenROAD's SPEF
EXTRACT_TOOL ?= openroad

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

# Extract a routed DEF into a SPEF
define extract_run
	@mkdir -p $(PNR_DIR)/logs
	@echo "layout: extract $(notdir $(1))"
	@DEF=$(1) SPEF=$(2) $(EXTRACT_TOOL) -threads $(THREADS) -no_splash -exit flow/extract.tcl > $(PNR_DIR)/logs/extract_$(basename $(notdir $(1))).log 2>&1 \
		|| { grep -E "ERROR|Error" $(PNR_DIR)/logs/extract_$(basename $(notdir $(1))).log | head -20; rm -f $(2); exit 1; }
	@test -s $(2) || { echo "layout: no SPEF written for $(1)"; exit 1; }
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

# Write one corner's hand-off views from a routed database: $(1) corner, $(2) database, $(3) folder,
# $(4) 1 to extract and write the SPEF, $(5) 1 to write the abstract
define views_run
	@mkdir -p $(3)/logs
	@echo "views: $(1) from $(2)"
	@PNR_DIR=$(3) VIEW_DB=$(2) VIEW_CORNER=$(1) VIEW_SPEF_WRITE=$(4) VIEW_LEF_WRITE=$(5) SDC=$(VIEWS_SDC) THREADS=$(THREADS) \
		$(PNR) -threads $(THREADS) -no_splash -exit flow/views.tcl > $(3)/logs/views_$(1).log 2>&1 \
		|| { grep -E "ERROR|Error" $(3)/logs/views_$(1).log | head -20; tail -5 $(3)/logs/views_$(1).log; exit 1; }
	@! grep -E "^\[WARNING STA-[0-9]+\].*(not found|matches nothing|no match)" $(3)/logs/views_$(1).log \
		|| { echo "views: $(1): a constraint names nothing"; exit 1; }
	@grep "^views: " $(3)/logs/views_$(1).log
endef
