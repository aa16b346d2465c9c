# BACK END
# Each stage reads the database of the one before and writes its own, so a
# run restarts from the stage whose script or input changed.
PNR_DIR := $(BUILD)/pnr
PNR_SCRIPTS := flow/scripts
PNR_COMMON := $(PNR_SCRIPTS)/views.tcl $(PNR_SCRIPTS)/settings.tcl $(SDC_FILES)
PLACED_ODB := $(PNR_DIR)/place.odb

PNR_ENV := PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) NUM_CORES=$(CORES) \
  VT_FLAVORS='$(patsubst %VT,%,$(ASAP7_USE_VT))' \
  MACRO_LEFS='$(MACRO_LEFS)' MACRO_LIBS='$(MACRO_LIBS)' \
  SYNTH_NETLIST=$(SYNTH_NETLIST) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC)
OPENROAD_RUN := openroad -no_splash -exit -threads $(CORES)

# A stage's log stays under build/pnr/logs. Its own summary lines, which
# start with the script's name, go to the terminal. Each stage leaves a stamp
# named by the hash of its scripts and of the stamp before it, so a stage
# reruns when the content of an input changes, whatever the file dates.
stage_stamp = $(STAMPS)/pnr-$(1)-$(call content_hash,$(4) $(PNR_SCRIPTS)/$(2).tcl,$(3))

define pnr_stage
$(1)_STAMP := $(call stage_stamp,$(1),$(2),$(3),$(4))
$$($(1)_STAMP): $(3)
	@mkdir -p $(STAMPS) $(PNR_DIR)/logs
	@rm -f $(STAMPS)/pnr-$(1)-*
	@echo "pnr $(2)"
	@start=$$$$(date +%s); \
	if ! $(PNR_ENV) $(OPENROAD_RUN) $(PNR_SCRIPTS)/$(2).tcl > $(PNR_DIR)/logs/$(2).log 2>&1; then \
	  tail -n 20 $(PNR_DIR)/logs/$(2).log; exit 1; \
	fi; \
	grep '^$(2):' $(PNR_DIR)/logs/$(2).log || true; \
	echo "$(2): $$$$(( $$$$(date +%s) - start )) s"
	@touch $$@
endef

$(eval $(call pnr_stage,scan_swap,scan_swap,$(SYNTH_STAMP),$(PNR_COMMON)))
$(eval $(call pnr_stage,floorplan,floorplan,$(scan_swap_STAMP),$(PNR_COMMON)))
$(eval $(call pnr_stage,macros,macros,$(floorplan_STAMP),$(PNR_COMMON)))
$(eval $(call pnr_stage,pins,pins,$(macros_STAMP),$(PNR_COMMON)))
$(eval $(call pnr_stage,pdn,pdn,$(pins_STAMP),$(PNR_COMMON)))
$(eval $(call pnr_stage,tapcells,tapcells,$(pdn_STAMP),$(PNR_COMMON)))
$(eval $(call pnr_stage,global_place,place,$(tapcells_STAMP),$(PNR_COMMON)))
$(eval $(call pnr_stage,scan_stitch,scan_stitch,$(global_place_STAMP),$(PNR_COMMON)))
$(eval $(call pnr_stage,place,detail_place,$(scan_stitch_STAMP),$(PNR_COMMON)))

# A small picture of the placement for the README, drawn off screen.
PLACED_PICTURE := $(PNR_DIR)/place.png
PICTURE_STAMP := $(STAMPS)/picture-$(call content_hash,$(PNR_SCRIPTS)/picture.tcl,$(place_STAMP))
$(PICTURE_STAMP): $(place_STAMP)
	@rm -f $(STAMPS)/picture-*
	$(PNR_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) $(PNR_SCRIPTS)/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1
	@touch $@

.PHONY: floorplan global_place floorplan_check
floorplan: $(tapcells_STAMP)
global_place: $(place_STAMP) $(PICTURE_STAMP)

# The project's own check of the placed design and the flow settings
# against the floorplan and scan targets.
floorplan_check: $(place_STAMP)
	PNR_DIR=$(PNR_DIR) NUM_CORES=$(CORES) $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Runs a script of one's own in the stages' environment, to read a database.
.PHONY: pnr-script
pnr-script:
	$(PNR_ENV) $(OPENROAD_RUN) $(SCRIPT)

# BACK END FROM THE CLOCK TREE TO GDS
# These stages read both corners.
ROUTE_COMMON := $(PNR_COMMON) $(PNR_SCRIPTS)/corners.tcl
REPAIR_COMMON := $(ROUTE_COMMON) $(PNR_SCRIPTS)/route_settings.tcl

$(eval $(call pnr_stage,cts,cts,$(place_STAMP),$(ROUTE_COMMON) $(PNR_SCRIPTS)/cts_settings.tcl))
$(eval $(call pnr_stage,scan_order,scan_order,$(cts_STAMP),$(ROUTE_COMMON) $(PNR_SCRIPTS)/scan_stitch.tcl))
$(eval $(call pnr_stage,cts_repair,cts_repair,$(scan_order_STAMP),$(REPAIR_COMMON)))
$(eval $(call pnr_stage,shift_repair,shift_repair,$(cts_repair_STAMP),$(REPAIR_COMMON)))
$(eval $(call pnr_stage,grt,global_route,$(shift_repair_STAMP),$(REPAIR_COMMON)))
$(eval $(call pnr_stage,drt,detail_route,$(grt_STAMP),$(ROUTE_COMMON)))
$(eval $(call pnr_stage,eco_prepare,eco_prepare,$(drt_STAMP),$(REPAIR_COMMON)))
$(eval $(call pnr_stage,eco,eco,$(eco_prepare_STAMP),$(REPAIR_COMMON)))
$(eval $(call pnr_stage,eco_grt,eco_grt,$(eco_STAMP),$(REPAIR_COMMON)))
$(eval $(call pnr_stage,eco_route,eco_route,$(eco_grt_STAMP),$(REPAIR_COMMON)))
$(eval $(call pnr_stage,eco_vt,eco_vt,$(eco_route_STAMP),$(REPAIR_COMMON)))
$(eval $(call pnr_stage,eco_fix,eco_fix,$(eco_vt_STAMP),$(REPAIR_COMMON) $(PNR_SCRIPTS)/corners_typ.tcl))
ECO_ROUND_SCRIPTS := $(addprefix $(PNR_SCRIPTS)/,eco_round.tcl eco_state.tcl eco_round_extract.tcl \
  eco_round_fix.tcl eco_round_shift.tcl eco_fix.tcl eco_fix_shift.tcl corners_typ.tcl)
# eco_fix_route routes eco_fix's changes among eco_route's wires, in
# sessions of its own (eco_fix_route.tcl).
$(eval $(call pnr_stage,eco_fix_route,eco_fix_route,$(eco_fix_STAMP),$(REPAIR_COMMON) $(ECO_ROUND_SCRIPTS) \
  $(addprefix $(PNR_SCRIPTS)/,eco_fix_route_state.tcl eco_fix_route_try.tcl)))
$(eval $(call pnr_stage,eco_fix_vt,eco_fix_vt,$(eco_fix_route_STAMP),$(REPAIR_COMMON) $(PNR_SCRIPTS)/eco_vt.tcl))
$(eval $(call pnr_stage,eco_slew,eco_slew,$(eco_fix_vt_STAMP),$(REPAIR_COMMON) $(PNR_SCRIPTS)/corners_typ.tcl))
$(eval $(call pnr_stage,eco_slew_vt,eco_slew_vt,$(eco_slew_STAMP),$(REPAIR_COMMON) $(PNR_SCRIPTS)/eco_vt.tcl))
$(eval $(call pnr_stage,eco_shift_vt,eco_shift_vt,$(eco_slew_vt_STAMP),$(REPAIR_COMMON)))
# The last swaps read the layout as sign-off does: one corner, the
# extraction before the constraints (eco_close.tcl).
$(eval $(call pnr_stage,eco_close,eco_close,$(eco_shift_vt_STAMP),$(PNR_COMMON) $(addprefix $(PNR_SCRIPTS)/,eco_close_read.tcl eco_close_check.tcl)))

# ECO=0 finishes the routed database as it is, without the ECO stages.
ECO ?= 1
ifeq ($(ECO),0)
FINISH_AFTER := $(drt_STAMP)
export FINISH_INPUT := 11_detail_route
else
FINISH_AFTER := $(eco_close_STAMP)
export FINISH_INPUT := 11_9_eco_close
endif
$(eval $(call pnr_stage,finish,finish,$(FINISH_AFTER),$(ROUTE_COMMON)))

# GDS
# The cells come in as instances of the kit's libraries. The macros have no
# layout in the kit beyond their LEF, so their cells may stay empty.
PYTHON_EXE ?= python3
FINAL_ODB := $(PNR_DIR)/final.odb
FINAL_GDS := $(PNR_DIR)/final.gds
KLAYOUT_TECH := $(PNR_DIR)/klayout.lyt
STD_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STD_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_STAMP := $(STAMPS)/gds-$(call content_hash,flow/backend.mk,$(finish_STAMP))

$(GDS_STAMP): $(finish_STAMP)
	@rm -f $(STAMPS)/gds-*
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(KLAYOUT_TECH) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(STD_LEFS) $(MACRO_LEFS) \
	  --reference-dir $(PNR_DIR)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ilkn_tx -rd in_def=$(PNR_DIR)/final.def \
	  -rd in_files='$(STD_GDS)' -rd seal_file= -rd out_file=$(FINAL_GDS) \
	  -rd tech_file=$(KLAYOUT_TECH) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PNR_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(PNR_DIR)/logs/gds.log; exit 1; }
	@touch $@

.PHONY: cts repair global_route route eco_fix eco final
cts: $(scan_order_STAMP)
repair: $(shift_repair_STAMP)
global_route: $(grt_STAMP)
route: $(drt_STAMP)
eco_fix: $(eco_fix_STAMP)
eco: $(eco_close_STAMP)
final: $(GDS_STAMP)

# A small picture of the routed block for the README.
ROUTE_PICTURE_STAMP := $(STAMPS)/route-picture-$(call content_hash,$(PNR_SCRIPTS)/route_picture.tcl,$(finish_STAMP))
$(ROUTE_PICTURE_STAMP): $(finish_STAMP)
	@rm -f $(STAMPS)/route-picture-*
	$(PNR_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) $(PNR_SCRIPTS)/route_picture.tcl > $(PNR_DIR)/logs/route_picture.log 2>&1
	@touch $@

final: $(ROUTE_PICTURE_STAMP)
