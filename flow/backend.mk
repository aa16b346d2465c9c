# BACK END THROUGH PLACEMENT
# Each stage reads the database of the one before and writes its own, so a
# run restarts from the stage whose script or input changed.
PNR_DIR := $(BUILD)/pnr
PNR_SCRIPTS := flow/scripts
PNR_COMMON := $(PNR_SCRIPTS)/views.tcl $(PNR_SCRIPTS)/settings.tcl $(SDC_FILES)
PLACED_ODB := $(PNR_DIR)/place.odb
PLACED_DEF := $(PNR_DIR)/place.def
EAST_PIN_ORDER := $(PNR_DIR)/east_pins.tsv

PNR_ENV := PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) NUM_CORES=$(CORES) \
  VT_FLAVORS='$(patsubst %VT,%,$(ASAP7_USE_VT))' \
  MACRO_LEFS='$(MACRO_LEFS)' MACRO_LIBS='$(MACRO_LIBS)' \
  SYNTH_NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC)
OPENROAD_RUN := openroad -no_splash -exit -threads $(CORES)

# A stage's log stays under build/pnr/logs. Its own summary lines, which
# start with the stage name, go to the terminal.
define pnr_stage
$(PNR_DIR)/$(1).odb: $(2) $(PNR_SCRIPTS)/$(3).tcl $(PNR_COMMON)
	@mkdir -p $(PNR_DIR)/logs
	@echo "pnr $(3)"
	@start=$$$$(date +%s); \
	if ! $(PNR_ENV) $(OPENROAD_RUN) $(PNR_SCRIPTS)/$(3).tcl > $(PNR_DIR)/logs/$(3).log 2>&1; then \
	  tail -n 20 $(PNR_DIR)/logs/$(3).log; rm -f $$@; exit 1; \
	fi; \
	grep '^$(3):' $(PNR_DIR)/logs/$(3).log || true; \
	echo "$(3): $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call pnr_stage,1_scan_swap,$(SYNTH_STAMP),scan_swap))
$(eval $(call pnr_stage,2_floorplan,$(PNR_DIR)/1_scan_swap.odb,floorplan))
$(eval $(call pnr_stage,3_macros,$(PNR_DIR)/2_floorplan.odb,macros))
$(eval $(call pnr_stage,4_pins,$(PNR_DIR)/3_macros.odb,pins))
$(eval $(call pnr_stage,5_pdn,$(PNR_DIR)/4_pins.odb,pdn))
$(eval $(call pnr_stage,6_tapcells,$(PNR_DIR)/5_pdn.odb,tapcells))
$(eval $(call pnr_stage,7_global_place,$(PNR_DIR)/6_tapcells.odb,place))
$(eval $(call pnr_stage,8_scan_stitch,$(PNR_DIR)/7_global_place.odb,scan_stitch))
$(eval $(call pnr_stage,place,$(PNR_DIR)/8_scan_stitch.odb,detail_place))

$(EAST_PIN_ORDER): $(PNR_DIR)/4_pins.odb
$(PLACED_DEF): $(PLACED_ODB)

# A small picture of the placement for the README, drawn off screen.
PLACED_PICTURE := $(PNR_DIR)/place.png
$(PLACED_PICTURE): $(PLACED_ODB) $(PNR_SCRIPTS)/picture.tcl
	$(PNR_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) $(PNR_SCRIPTS)/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1

.PHONY: floorplan global_place floorplan_check
floorplan: $(PNR_DIR)/6_tapcells.odb
global_place: $(PLACED_ODB) $(PLACED_PICTURE)

# The project's own check of the placed design and the flow settings
# against the floorplan and scan targets.
floorplan_check: $(PLACED_ODB)
	PNR_DIR=$(PNR_DIR) NUM_CORES=$(CORES) $(OPENROAD_RUN) scripts/check_floorplan.tcl
