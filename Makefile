SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build
STAMPS := $(BUILD)/stamps
CONFIG := signoff/ilkn_tx.toml
CORES := 4

# SOURCES
RTL_PACKAGES := rtl/ilkn_pkg.sv $(filter-out rtl/ilkn_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL_UNITS := $(filter-out $(RTL_PACKAGES) rtl/ilkn_tx.sv,$(sort $(wildcard rtl/*.sv)))
RTL_FILES := $(RTL_PACKAGES) $(sort $(wildcard rtl/cells/*.sv)) $(sort $(wildcard rtl/mem/*.sv)) \
  $(RTL_UNITS) rtl/ilkn_tx.sv
MODEL_FILES := $(sort $(wildcard models/*.sv))
CELL_MODELS := $(sort $(wildcard tb/cells/*.v))
BENCH_FILES := tb/tb_pkg.sv tb/tb_reset_tests.sv tb/tb_ring_room_tests.sv tb/ilkn_tx_tb.sv

# MACROS
MACROS := fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# CONSTRAINTS
FUNC_SDC := flow/sdc/func.sdc
SHIFT_SDC := flow/sdc/shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) flow/sdc/common.tcl

export RTL_FILES MACRO_LEFS MACRO_LIBS FUNC_SDC

# ORFS
# DONT_USE_CELLS must come from the command line, since the platform sets
# it with '='. DFFHQx4 is barred so that every flop maps to DFFHQN, which has
# a scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_FLAGS := FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=flow/config.mk \
  OPENROAD_EXE=$(shell command -v openroad) OPENSTA_EXE=$(shell command -v sta) \
  YOSYS_EXE=$(shell command -v yosys) DONT_USE_CELLS='$(DONT_USE)'

# Stamps carry a hash of their inputs, so a stage reruns when the content of
# an input or a setting changes, whatever the file dates.
content_hash = $(shell (cat $(1); echo '$(2)') | sha1sum | cut -c1-16)

# SYNTHESIS
# A BURST_STARTS other than the RTL's own goes to a variant of its own, so
# the sign-off netlist stays at the default.
BURST_STARTS ?=
ASAP7_USE_VT ?= LVT RVT SLVT
SYNTH_VARIANT := $(if $(BURST_STARTS),burst$(BURST_STARTS),base)
SYNTH_WORK := $(BUILD)/synth
SYNTH_RESULTS := $(SYNTH_WORK)/results/asap7/ilkn_tx/$(SYNTH_VARIANT)
SYNTH_REPORTS := $(SYNTH_WORK)/reports/asap7/ilkn_tx/$(SYNTH_VARIANT)
SYNTH_NETLIST := $(SYNTH_RESULTS)/1_2_yosys.v
SYNTH_ODB := $(SYNTH_RESULTS)/1_synth.odb
SYNTH_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_FLAGS) \
  WORK_HOME=$(SYNTH_WORK) FLOW_VARIANT=$(SYNTH_VARIANT) ASAP7_USE_VT='$(ASAP7_USE_VT)' \
  $(if $(BURST_STARTS),BURST_STARTS=$(BURST_STARTS))

NETLIST_INPUTS := $(RTL_FILES) flow/config.mk flow/synth/synth.tcl
NETLIST_STAMP := $(STAMPS)/netlist-$(SYNTH_VARIANT)-$(call content_hash,$(NETLIST_INPUTS),$(ASAP7_USE_VT) $(DONT_USE))
SYNTH_STAMP := $(STAMPS)/synth-$(SYNTH_VARIANT)-$(call content_hash,$(SDC_FILES),$(NETLIST_STAMP))

.PHONY: synth
synth: $(SYNTH_STAMP)

$(NETLIST_STAMP):
	@mkdir -p $(STAMPS)
	rm -f $(STAMPS)/netlist-$(SYNTH_VARIANT)-* $(SYNTH_RESULTS)/1_*
	$(SYNTH_ORFS) do-yosys-canonicalize do-yosys
	@echo "SLVT $$(grep -c '_ASAP7_75t_SL ' $(SYNTH_NETLIST)) of $$(grep -c '_ASAP7_75t_[LRS]L* ' $(SYNTH_NETLIST)) cells"
	touch $@

$(SYNTH_STAMP): $(NETLIST_STAMP)
	rm -f $(STAMPS)/synth-$(SYNTH_VARIANT)-*
	cp $(FUNC_SDC) $(SYNTH_RESULTS)/1_2_yosys.sdc
	$(SYNTH_ORFS) do-1_synth
	touch $@

# Per-unit cell counts, from a second synthesis that keeps the units apart.
.PHONY: synth-units
synth-units:
	$(SYNTH_ORFS) FLOW_VARIANT=$(SYNTH_VARIANT)-units SYNTH_SCRIPT=flow/synth/units.tcl \
	  do-yosys-canonicalize do-yosys
	grep -A 40 'design hierarchy' $(SYNTH_REPORTS)-units/synth_units.txt

# BACK END
-include flow/backend.mk
-include flow/handoff.mk
-include flow/checks.mk
-include flow/proofs.mk

# The design's file list follows the patterns above. This rewrites it in
# design.json after a unit file is added or removed.
.PHONY: design-files
design-files:
	python3 -c 'import json, sys; d = json.load(open("design.json")); d["files"] = sys.argv[1:]; \
	  open("design.json", "w").write(json.dumps(d, indent=2) + "\n")' $(RTL_FILES)

# BENCH
BENCH_BUILD := $(BUILD)/bench
BENCH_STAMP := $(STAMPS)/bench-$(call content_hash,$(RTL_FILES) $(MODEL_FILES) $(CELL_MODELS) $(BENCH_FILES) design.json,)

.PHONY: bench
bench: $(BENCH_STAMP)

$(BENCH_STAMP):
	@mkdir -p $(STAMPS) $(BENCH_BUILD)
	rm -f $(STAMPS)/bench-*
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(CORES) --top-module ilkn_tx_tb \
	  --output-groups $(CORES) --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	  --Mdir $(BENCH_BUILD) -o ilkn_tx_tb \
	  $(RTL_FILES) $(CELL_MODELS) $(MODEL_FILES) $(BENCH_FILES)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_BUILD)/runs
	failed=0; \
	while read -r plusargs; do \
	  log=$(BENCH_BUILD)/$$(echo "$$plusargs" | tr -d '+' | tr ' ' ',').log; \
	  timeout 300 $(BENCH_BUILD)/ilkn_tx_tb $$plusargs +period_ns=0.88889 > $$log 2>&1 || true; \
	  result=$$(grep -v -e '^- ' -e '^\$$finish' $$log | tail -n 1); \
	  echo "bench $$plusargs: $$result"; \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done < $(BENCH_BUILD)/runs; \
	[ $$failed = 0 ]
	touch $@

# The bench runs again from random register states and from all ones. The
# start options go last, after each run's own plusargs, and stay out of
# design.json, since sign-off's gate-level runs set their own starts.
BENCH_STARTS := '+verilator+rand+reset+2 +verilator+seed+11' '+verilator+rand+reset+2 +verilator+seed+12' \
  '+verilator+rand+reset+2 +verilator+seed+13' '+verilator+rand+reset+1'

.PHONY: bench-random
bench-random: $(BENCH_STAMP)
	failed=0; \
	for start in $(BENCH_STARTS); do \
	  while read -r plusargs; do \
	    log=$(BENCH_BUILD)/random_$$(echo "$$plusargs $$start" | tr -d '+' | tr ' ' ',').log; \
	    timeout 300 $(BENCH_BUILD)/ilkn_tx_tb $$plusargs +period_ns=0.88889 $$start > $$log 2>&1 || true; \
	    result=$$(grep -v -e '^- ' -e '^\$$finish' $$log | tail -n 1); \
	    echo "bench $$plusargs $$start: $$result"; \
	    [ "$$result" = "BENCH PASS" ] || failed=1; \
	  done < $(BENCH_BUILD)/runs; \
	done; \
	[ $$failed = 0 ]

# PROTOCOL MODELS
.PHONY: model
model:
	$(MAKE) -C model

# SIGN-OFF
.PHONY: signoff-lock
signoff-lock:
	signoff run $(CONFIG) -j $(CORES) --only lock,design --out $(BUILD)/signoff_lock

# The four-state reset simulation of the RTL under Icarus.
.PHONY: reset-sim
reset-sim:
	tests/reset/run.sh

# The whole sign-off: the layout to GDS, the command, and the project's own
# checks. Every part runs to its end before the target fails.
.PHONY: signoff
signoff: final
	status=0; \
	signoff run $(CONFIG) -j $(CORES) || status=1; \
	$(MAKE) bench-random || status=1; \
	$(MAKE) reset-sim || status=1; \
	$(MAKE) floorplan_check || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# CI
# The back end provides global_place, PLACED_ODB and floorplan_check.
.PHONY: ci
ci:
	signoff run $(CONFIG) -j $(CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci
	$(MAKE) global_place
	signoff run $(CONFIG) -j $(CORES) --early $(PLACED_ODB) --out $(BUILD)/signoff_early
	$(MAKE) floorplan_check
include model/Makefile
