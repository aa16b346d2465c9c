# HAND-OFF VIEWS
# Every view is made from the final database in an openroad session of its
# own, into build/handoff. A view's log stays in build/handoff/logs, and its
# summary lines, which start with "handoff", go to the terminal.
FINAL_ODB ?= $(PNR_DIR)/final.odb
FINAL_GDS ?= $(PNR_DIR)/final.gds
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_SCRIPTS := $(PNR_SCRIPTS)/views.tcl $(PNR_SCRIPTS)/settings.tcl $(PNR_SCRIPTS)/handoff_views.tcl
HANDOFF_EAST_PINS ?= $(PNR_DIR)/east_pins.tsv

# The back end builds the final database and the GDS behind its stamps. To
# make the views from another database, set FINAL_ODB and empty these.
HANDOFF_AFTER ?= $(finish_STAMP)
HANDOFF_GDS_AFTER ?= $(GDS_STAMP)
$(FINAL_ODB): $(HANDOFF_AFTER)
$(FINAL_GDS): $(HANDOFF_GDS_AFTER)

# Timing views read the extracted SPEF. HANDOFF_PARASITICS=placement (the
# placement estimates) or none serve only to try the scripts on a database
# that is not routed.
HANDOFF_PARASITICS ?= extracted
HANDOFF_SPEF := $(if $(filter extracted,$(HANDOFF_PARASITICS)),$(HANDOFF_DIR)/ilkn_tx.spef)

HANDOFF_ENV := $(PNR_ENV) FINAL_ODB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF_DIR) \
  HANDOFF_PARASITICS=$(HANDOFF_PARASITICS)

# $(1) names the log, $(2) is the script and $(3) adds to the environment.
define handoff_run
@mkdir -p $(HANDOFF_DIR)/logs
@echo "handoff $(1)"
@start=$$(date +%s); \
if ! $(HANDOFF_ENV) $(3) $(OPENROAD_RUN) $(PNR_SCRIPTS)/$(2).tcl > $(HANDOFF_DIR)/logs/$(1).log 2>&1; then \
  tail -n 20 $(HANDOFF_DIR)/logs/$(1).log; exit 1; \
fi; \
grep '^handoff' $(HANDOFF_DIR)/logs/$(1).log || true; \
echo "handoff $(1): $$(( $$(date +%s) - start )) s"
endef

# GDS
$(HANDOFF_DIR)/ilkn_tx.gds: $(HANDOFF_GDS_AFTER) $(FINAL_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_GDS) $@

# LEF
# Every layer that the block uses is blocked over its whole outline.
$(HANDOFF_DIR)/ilkn_tx.lef: $(HANDOFF_AFTER) $(FINAL_ODB) $(PNR_SCRIPTS)/handoff_lef.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_run,lef,handoff_lef)

# NETLISTS
# ilkn_tx.v leaves out the taps, fillers and decaps. ilkn_tx_physical.v holds
# every instance and its supply connections.
$(HANDOFF_DIR)/ilkn_tx.v $(HANDOFF_DIR)/ilkn_tx_physical.v &: $(HANDOFF_AFTER) $(FINAL_ODB) \
    $(PNR_SCRIPTS)/handoff_netlist.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_run,netlist,handoff_netlist)

# SPEF
# ASAP7 has one set of extraction rules, so one extraction serves every
# corner, and the corners' files are links to it.
HANDOFF_CORNERS := ss tt ff

$(HANDOFF_DIR)/ilkn_tx.spef: $(HANDOFF_AFTER) $(FINAL_ODB) $(PNR_SCRIPTS)/handoff_spef.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_run,spef,handoff_spef)

$(HANDOFF_DIR)/ilkn_tx_%.spef: $(HANDOFF_DIR)/ilkn_tx.spef
	ln -f $< $@

# LIBERTY
# One session per corner, from the functional SDC without its driving cells,
# since with several corners loaded every view gets the slow delays. Ports on
# clk_half and clk_qtr get arcs against clk_core from the timer.
$(HANDOFF_DIR)/ilkn_tx_%.lib: $(HANDOFF_AFTER) $(FINAL_ODB) $(HANDOFF_SPEF) \
    $(PNR_SCRIPTS)/handoff_liberty.tcl $(HANDOFF_SCRIPTS) $(SDC_FILES) /opt/signoff/sdc.tcl
	$(call handoff_run,liberty_$*,handoff_liberty,HANDOFF_CORNER=$*)

# Every signal port must have an arc in every view. The functional mode holds
# scan_en and test_mode low, so neither has a path.
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ilkn_tx_$(corner).lib)
HANDOFF_CONSTANT_PORTS := scan_en test_mode
ARCS_CHECK := tclsh scripts/check_liberty_arcs.tcl -constant '$(HANDOFF_CONSTANT_PORTS)'

$(HANDOFF_DIR)/logs/liberty_arcs.pass: $(HANDOFF_LIBS) scripts/check_liberty_arcs.tcl
	$(ARCS_CHECK) $(HANDOFF_LIBS) | tee $(HANDOFF_DIR)/logs/liberty_arcs.log
	touch $@

# The check must fail on small cases of its own and on a copy of the SS view
# with the arcs of one port removed.
.PHONY: liberty-arcs-test
liberty-arcs-test: $(HANDOFF_DIR)/ilkn_tx_ss.lib
	ARCS_OUT=$(BUILD)/checks/liberty_arcs ARCS_CONSTANT='$(HANDOFF_CONSTANT_PORTS)' \
	  ARCS_VIEW=$(HANDOFF_DIR)/ilkn_tx_ss.lib tests/liberty_arcs/run.sh

# SDC
# The mode SDCs are copied as they are, with the common part they source.
# They need the checkout's root as the working folder, an OpenSTA timer and
# /opt/signoff/sdc.tcl, where the sign-off command documents its port budget
# procedures. ilkn_tx_MODE.sdc is each mode written out from the
# timer at SS, with the port budgets resolved on the built tree. It is kept
# only if it reads without a warning, from the hand-off folder, onto
# ilkn_tx.v and gives the same worst and total slacks. ilkn_tx_shift_gates.sdc
# is the shift mode with scan_en left free, for a timer that passes no clock
# edge through a gate whose SE is held at 1 (handoff_sdc.tcl).
HANDOFF_MODES := func shift shift_gates

$(HANDOFF_DIR)/sdc/%: flow/sdc/%
	@mkdir -p $(HANDOFF_DIR)/sdc
	cp $< $@

$(HANDOFF_DIR)/ilkn_tx_%.sdc: $(HANDOFF_AFTER) $(FINAL_ODB) $(HANDOFF_SPEF) $(HANDOFF_DIR)/ilkn_tx.v \
    $(PNR_SCRIPTS)/handoff_sdc.tcl $(PNR_SCRIPTS)/handoff_sdc_check.tcl $(HANDOFF_SCRIPTS) \
    $(SDC_FILES) /opt/signoff/sdc.tcl
	$(call handoff_run,sdc_$*,handoff_sdc,HANDOFF_MODE=$*)
	$(call handoff_run,sdc_check_$*,handoff_sdc_check,HANDOFF_MODE=$*)
	@if sed -n '/^handoff sdc check: reading/,/^handoff sdc check: read$$/p' \
	    $(HANDOFF_DIR)/logs/sdc_check_$*.log | grep -E '^\[(WARNING|ERROR)'; then \
	  echo "handoff sdc_check_$*: $@ reads with warnings"; rm -f $@; exit 1; \
	fi

# EAST PIN ORDER
# The document is generated into doc/ from the final database. PIN_ORDER
# moves it elsewhere when the views are made from another database. OpenROAD's
# Python leaves a module file in its working folder, hence the scratch one.
PIN_ORDER ?= doc/pin_order.rst

$(PIN_ORDER): $(HANDOFF_AFTER) $(FINAL_ODB) $(HANDOFF_EAST_PINS) scripts/pin_order.py
	@mkdir -p $(HANDOFF_DIR)/logs/pin_order
	cd $(HANDOFF_DIR)/logs/pin_order && openroad -python -no_splash -exit $(CURDIR)/scripts/pin_order.py -- \
	  --odb $(abspath $(FINAL_ODB)) --pins $(abspath $(HANDOFF_EAST_PINS)) \
	  --output $(abspath $@) --root $(CURDIR)

HANDOFF_VIEWS := $(HANDOFF_DIR)/ilkn_tx.gds $(HANDOFF_DIR)/ilkn_tx.lef \
  $(HANDOFF_DIR)/ilkn_tx.v $(HANDOFF_DIR)/ilkn_tx_physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ilkn_tx_$(corner).spef) \
  $(HANDOFF_LIBS) $(HANDOFF_DIR)/logs/liberty_arcs.pass \
  $(foreach file,func.sdc shift.sdc common.tcl,$(HANDOFF_DIR)/sdc/$(file)) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/ilkn_tx_$(mode).sdc) \
  $(PIN_ORDER)

.PHONY: handoff pin-order
handoff: $(HANDOFF_VIEWS)
pin-order: $(PIN_ORDER)
