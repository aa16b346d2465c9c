# PROJECT CHECKS OF THE FINAL LAYOUT
# The targets that the sign-off command does not measure. Each check runs to
# its end, so one miss does not hide the figures of the others.
FINAL_ODB ?= $(PNR_DIR)/final.odb
CHECKS_DIR := $(BUILD)/checks

CHECK_SCAN := $(PNR_ENV) SCAN_ODB=$(FINAL_ODB) SCAN_OUT=$(CHECKS_DIR)/scan_shift \
  scripts/scan_shift/run.sh 2>&1 | tee $(CHECKS_DIR)/scan_shift.log
CHECK_CLOCKS := $(PNR_ENV) CLOCK_ODB=$(FINAL_ODB) CLOCK_OUT=$(CHECKS_DIR)/clocks \
  $(OPENROAD_RUN) scripts/check_clocks.tcl 2>&1 | tee $(CHECKS_DIR)/clocks.log
CHECK_CELLS := $(PNR_ENV) CELLS_ODB=$(FINAL_ODB) \
  $(OPENROAD_RUN) scripts/check_cells.tcl 2>&1 | tee $(CHECKS_DIR)/cells.log

.PHONY: checks check-scan check-clocks check-cells checks-test
checks: $(FINAL_ODB)
	@mkdir -p $(CHECKS_DIR)
	status=0; \
	$(CHECK_SCAN) || status=1; \
	$(CHECK_CLOCKS) || status=1; \
	$(CHECK_CELLS) || status=1; \
	exit $$status

check-scan: $(FINAL_ODB)
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_SCAN)

check-clocks: $(FINAL_ODB)
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_CLOCKS)

check-cells: $(FINAL_ODB)
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_CELLS)

# Each check must fail on its bad input: a broken chain, a lowered insertion
# target, an SLVT copy of the database and a lowered utilization limit.
checks-test: $(FINAL_ODB)
	@mkdir -p $(CHECKS_DIR)
	$(PNR_ENV) CHECKS_ODB=$(FINAL_ODB) CHECKS_OUT=$(CHECKS_DIR)/bad \
	  tests/checks/run.sh 2>&1 | tee $(CHECKS_DIR)/checks_test.log
