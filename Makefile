# gunwale-hsr build: model, bench, flow stages, checks and sign-off.

SHELL := /bin/bash
export TMPDIR ?= /tmp
# One thread count for every OpenROAD stage, so that a stage repeats its own input exactly; synthesis runs on one
# thread in two sessions, so that its netlist repeats too (flow/flow.mk, flow/synth.tcl).
NUM_THREADS := 8
PYTHON ?= python3
PYTHON_EXE ?= python3
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?= # --record to write the figures to runs/signoff.csv
CONFIG := signoff/gunwale_hsr.toml

.PHONY: all model model-test lint bench ci early check-floorplan picture signoff clean

all: place

# REFERENCE MODEL AND CASES
model:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# RTL
RTL := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SYMRSVDWORD --top-module gunwale_hsr $(RTL) rtl/macros/*.sv tb/models/icg_cell.sv

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff_bench

# FLOW STAGES
include flow/flow.mk
include scripts/checks.mk

# CHECKS
early: $(BUILD)/4_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/4_place.odb

# CI reads the placed database and sign-off the final one.
FLOORPLAN_DB ?= $(BUILD)/4_place.odb
check-floorplan: $(FLOORPLAN_DB)
	FLOORPLAN_DB=$(FLOORPLAN_DB) openroad -no_init -exit -threads $(NUM_THREADS) scripts/check_floorplan.tcl

# The README's picture, drawn from the outlines in the final database.
picture: $(BUILD)/6_final.odb
	PICTURE_DB=$(BUILD)/6_final.odb PICTURE_GEOMETRY=$(BUILD)/picture_geometry.txt \
	  openroad -no_init -exit -threads $(NUM_THREADS) scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/picture_geometry.txt doc/images/layout.png

ci:
	$(PYTHON) -m pytest -q model/test_model.py
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) four-state
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	SCAN_DB=$(BUILD)/4_place.odb $(MAKE) scan-shift

# The whole sign-off: every stage to GDS and the hand-off views, then the command and the project's own checks.
# Each check runs even when one before it fails, and the target fails if any did.
signoff: views
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(NUM_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) check-physical || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_DB=$(BUILD)/6_final.odb || status=1; \
	exit $$status

clean:
	rm -rf build/*

# HAZARD_CYCLES CARRY
# About 22 million clk cycles and seven minutes of simulation, so it runs outside CI.
# HAZARD_CARRY_RTL names another copy of the RTL to run the case on.
HAZARD_CARRY_DIR ?= build/hazard_carry
HAZARD_CARRY_RTL ?= .

.PHONY: hazard-carry
hazard-carry:
	mkdir -p $(HAZARD_CARRY_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  --top-module gunwale_hsr_tb --Mdir $(HAZARD_CARRY_DIR)/obj -o bench \
	  $(addprefix $(HAZARD_CARRY_RTL)/,$(RTL)) rtl/macros/*.sv tb/models/icg_cell.sv tb/gunwale_hsr_tb.sv > $(HAZARD_CARRY_DIR)/build.log 2>&1
	$(HAZARD_CARRY_DIR)/obj/bench +test=hazard_carry +max_cycles=30000000 > $(HAZARD_CARRY_DIR)/simulation.log 2>&1; \
	grep -E '^(bench|BENCH)' $(HAZARD_CARRY_DIR)/simulation.log; \
	grep -q '^BENCH PASS' $(HAZARD_CARRY_DIR)/simulation.log && ! grep -qE '^BENCH FAIL|%Error' $(HAZARD_CARRY_DIR)/simulation.log

# MUTANT EQUIVALENCE
.PHONY: formal
formal:
	tests/formal/equiv.sh
